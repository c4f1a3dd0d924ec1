Clean sign-off run of the settle-counter RTL
===========================================

``make signoff`` ran on a clean clone of commit 66030dd with an empty build folder, on eight threads. The RTL is that of
commit eac745a, with the READY settle counter on ``apb_clk``, and the clock tree keeps its branch points over the
macros.

The run passed synthesis (80 s), floorplan (65 s), placement (356 s) and clock tree (515 s). The detailed route ended
with no violation, and on its extracted wires setup was +29.4 ps and hold +7.7 ps. The hold reroute (stage 5_3) then
stopped in its second optimization pass, 89 minutes into the route step::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.e7_top_slope\[1\]\[3\]_reg/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.e8_bottom\[0\]\[20\]_reg/D does not have access point
    Error: route_hold.tcl, 34 DRT-1231

    route         FAIL   5332 s  build/checks/signoff_logs/route.log
    make signoff: FAIL (8 of 13 steps)

Every later stage was skipped, so the sign-off and the own checks failed on the missing database. The RTL is not
frozen.

We did not find out which cell blocks the two pins. The sign-off command's closing notes describe the same stop in an
ECO route on a routed block, cured by removing the named nets' wires and routing again. The stage now catches the
error, removes the wires of each named pin's net and routes again, up to three times (commit 4d2ed06). It takes the
pins from the router's messages as they are printed, because the log file receives them only later. A continuation of
this build folder from stage 5_3 with that commit was started and ended unfinished, with no result. Record 014 shows
why the release alone did not serve (the stage was drawing the whole design again), and record 015 is the clean
``make signoff`` that passed.

Clock trees
-----------

We read the record-012 layout's clock report by branch before this run. The report now gives the late arrival over the
flops of each clock gate's branch::

    func SS core_clk: branch g_lane\[0\].u_gate_lane.u_icg: root 107.4, 1930 flops, 335.3 to 395.6, spread 60.4
    func SS core_clk: branch g_lane\[1\].u_gate_lane.u_icg: root 106.6, 1858 flops, 330.1 to 370.4, spread 40.3
    func SS core_clk: branch u_gate_strip.u_icg: root 125.8, 2159 flops, 312.9 to 338.9, spread 26.0
    func SS core_clk: branch u_gate_output.u_icg: root 183.5, 1284 flops, 337.4 to 362.7, spread 25.3
    func SS core_clk: branch ungated: root -, 468 flops, 332.7 to 361.0, spread 28.3

The 82.7 ps of skew ran from the strip loader's earliest leaves (312.9 ps) to lane 0's latest (395.6 ps). Neither the
macro branches nor the gating set it:

- The macro clock pins arrive from 254.4 to 307.8 ps, ahead of their input registers by design, and are not flops.
- Each gate's branch root is balanced by the tree's delay buffers. The branch means lie within about 40 ps.
- Inside lane 0, 90% of the 268 leaf buffers arrive between 343 and 359 ps. The eight latest (374 to 396 ps) sit in the
  channels between the north macros, at x = 122 to 174 um. Their driver at the level above sits at x = 89 um, 85 um away,
  with 34 ps on the wire and a 48 ps leaf stage behind the slow edge.

The tree builder moves every branch point that falls on a macro. The lane trees' points over the north row all went
to the one free column at x = 89 um, so the flops in the other channels hung from long wires. That is the tree plan, so
we changed it. We took three clock-tree runs on the record-012 placement, each through stage 4_1 on four threads, and
measured the skew at placement estimates:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree options
     - core_clk skew at SS
     - lane 0 spread
     - strip spread
   * - T1
     - as committed
     - 60.8 ps
     - 38.7 ps
     - 28.1 ps
   * - T2
     - ``-balance_levels``, 30 um sink clusters
     - 77.3 ps
     - 76.0 ps
     - 25.6 ps
   * - T3
     - ``-no_obstruction_aware``
     - 47.3 ps
     - 26.0 ps
     - 15.3 ps

T1 repeated the committed stage exactly. T2 built a third of the buffers and was worse. In T3 the branch points stay
where the tree plan puts them and the legaliser moves each buffer to the nearest free site. The flow now builds the
tree as in T3 (commit b8074ad).

On this run's placement the same option gave 60.6 ps at placement, not 47.3. The late leaves are now lane 1's, in the
north-west channels at x = 75 to 85 um, next to lane 0's banks::

    g_lane[1] leaves 258: 10th percentile 363.1 ps, median 373.3, 90th 379.7, 99th 396.8 (placement estimate, SS)

So the long wires follow wherever timing-driven placement puts a lane's flops among the other lane's macros, and the
option alone does not remove them. The cause is the placement of those flops, which we have not changed yet.

Scan enable
-----------

Both sign-off modes hold ``scan_en`` by case analysis, so no sign-off mode timed the enable tree to its 10,005 SE pins
and the eight clock gates' test enables. We tried to leave it free in ``shift`` with 4 ns outside, against each clock
it reaches, and to cut the pairs in which ``core_clk``'s edge of the enable meets an ``apb_clk`` register and the
reverse. ``signoff run --early`` on the placed database refused both forms::

    fail crossings/shift: core_clk to apb_clk: no bound on the paths to u_apb_regs.apb_irq_reg/SE, ... and 112 more
    fail paths: 2 of 16 exceptions match no path in any mode: set_false_path at constraints/desna_fex.shift.sdc:94, ...

and with a 10 ns ``set_max_delay`` from ``scan_en`` in place of the false paths::

    fail limits/shift: set_max_delay: 10 (at most 1)

The crossing check wants every path between ``core_clk`` and ``apb_clk`` bounded by ``set_max_delay`` within 1 ns,
and a false path does not count as a bound. One port with a 4 ns tester budget that reaches both domains can't meet
that, so the sign-off SDC keeps ``scan_en`` at 1 in ``shift``. The project's clock report now times the enable in its
``shift`` sessions on the extracted layout, with the 4 ns budget against each clock (scripts/scan_enable.sdc). A case
with the enable at the end of the cycle makes it fail. The flow SDC's comment now says that the ten-cycle multicycle is
the only bound on the enable tree in the flow.

On the record-012 layout the clock report gives, per corner, the worst enable slack against each clock::

    shift SS core_clk: scan_en setup 5018.4 ps at u_fixup.hole_q[4]_reg/SE, hold 58.7 ps at u_output.pix_data[16]_reg/SE
    shift FF core_clk: scan_en setup 5383.6 ps at g_lane[0].u_lane.e6_frac_y[0][4]_reg/SE, hold 28.2 ps at u_output.pix_data[16]_reg/SE
    shift FF disp_clk: scan_en setup 5424.6 ps at u_xbus.stage_one_q[193]_reg/SE, hold 43.7 ps at u_xbus.xbus_out[107]_reg/SE
    shift FF apb_clk: scan_en setup 5761.7 ps at u_gate_apb.u_icg/SE, hold 31.9 ps at u_apb_regs.frame_count_q[30]_reg/SE

The flow gives the enable's hold no repair, since its multicycle leaves nine cycles of hold, so the 28.2 ps at FF is
what placement left.

Placement
---------

Not yet measured on this run (scripts/unit_report.py, on 6_final.odb).

Worst paths
-----------

Not yet measured on this run (scripts/path_classes.tcl and .py, on 6_final.odb).

Congestion
----------

scripts/congestion_report.tcl repeats the flow's first global route on this run's 4_2_cts_repair database and reads the
GCell grid after it. Its layer table matches the stage's own log. No layer, pin band or channel has an overflowing GCell.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - M2
     - 694,386
     - 251,488
     - 36.2%
   * - M3
     - 935,020
     - 216,879
     - 23.2%
   * - M4
     - 718,115
     - 190,991
     - 26.6%
   * - M5
     - 815,995
     - 71,502
     - 8.8%
   * - M6
     - 648,010
     - 157,673
     - 24.3%
   * - M7
     - 652,203
     - 6,874
     - 1.1%

Near the macros the load sits on M3 and M5, which carry the macro pins' escapes north and south. The table gives the
usage of the tracks left after the straps, the blockages and the 0.25 layer adjustment. Each pin band is the 5 um strip
outside a macro's pin edge, and each channel is the 19.5 um gap between the two pin edges of a bank pair.

.. list-table::
   :header-rows: 1

   * - Layer
     - All pin bands
     - Busiest pin band
     - All channels
     - Busiest channel
   * - M2
     - 19.8%
     - 35.9%
     - 26.1%
     - 42.1%
   * - M3
     - 35.9%
     - 69.5% (lane 0 current bank 3)
     - 35.1%
     - 63.2% (raw motion pair, north)
   * - M5
     - 25.9%
     - 70.4% (lane 0 current bank 3)
     - 19.6%
     - 41.2% (raw motion pair, north)
   * - M6
     - 27.6%
     - 49.9%
     - 24.9%
     - 43.7%

The centre channels of the north row are the busiest: lane 0's inner pair (61.4% on M3) and the raw motion pair
(63.2%), where the strip loader, the motion loader and both lanes' wiring pass between the rows. The outer channels run
below 36% on M3. Per GCell the figure says little, since many GCells keep only one or two tracks after the straps.

DRC
---

Not yet run on this layout.

What was not run or not checked
-------------------------------

- Everything after the hold reroute of this run: ECO stage, final stage, views, sign-off and the own checks.
- The CTS trials ran on the record-012 placement, and their skew is a placement estimate, not extracted.
