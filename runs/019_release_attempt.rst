First release attempt of make signoff over both databases
=========================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release --record"`` ran on a clean clone of commit c204529 with an empty
build folder, as the release 1.1 run. That commit holds the slew margin on extracted wires (4aff1f0) on top of the
flow of record 018. The release did not come out of it, for two reasons:

- Both sign-off steps stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own``. The sign-off command refuses ``--release`` and ``--record`` in one run. Commit 82dbc62
  makes ``make signoff`` refuse the pair before it empties any folder and adds ``make release-check`` (both sign-off
  runs with ``--release``); commit fc749ec adds ``make signoff RELEASE=1``, which writes the record in both sign-off
  runs and then runs each again with ``--release``.
- ``signoff run signoff/desna_fex.toml --record``, run by hand on the same build folder once the frozen flow had
  ended, gave ``SIGNOFF FAIL desna_fex (not signed off): 27 passed; failed: electrical``. The net that failed record
  018 (net9651, 59 loads, driven by ``place9651``, a BUFx10) was again over the slew limit, now at 344.6 ps against
  320. The slew margin of 4aff1f0 did not reach it (below).

The command wrote its 15 figures into runs/signoff.csv of that build folder even though it failed. They are not the
figures of a signed-off database, so the committed runs/signoff.csv still holds those of records 015 and 016.

Steps
-----

From the run's console, in the order the steps ended::

    kit-update      PASS     36 s  test_kit_update: PASS
    synth           PASS    118 s
    floorplan       PASS    126 s
    place           PASS    596 s
    cts             PASS    768 s
    route           PASS   9670 s
    final           PASS    907 s
    signoff         FAIL      1 s  SIGNOFF ERROR (--release with --record)
    scan-shift      PASS    245 s  scan_shift: PASS, 16 chains, 10005 flops, from build/flow/6_final.odb
    cells           PASS      8 s  cell_report: PASS, 61064 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    views           PASS    355 s
    route-drc       PASS      1 s  route_violations: PASS, 0 router violations
    clocks          PASS    309 s  clock_report: PASS, 6 sessions, worst skew 74.7 ps
    reset-x         PASS      3 s  RESET-X PASS
    checks-cases    PASS   1586 s  test_checks: PASS (4 cases in tests/cases/clocks)
    eco             PASS   4264 s
    eco-route-drc   PASS      0 s  route_violations: PASS, 0 router violations
    eco-signoff     FAIL      1 s  SIGNOFF ERROR (--release with --record)
    eco-cells       PASS      7 s  cell_report: PASS, 61088 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    eco-scan-shift  PASS    238 s  scan_shift: PASS, 16 chains, 10005 flops, from build/eco/6_final.odb
    eco-clocks      PASS    217 s  clock_report: PASS, 6 sessions, worst skew 74.4 ps
    eco-macros      PASS      8 s  check_macros: PASS, 20 macros
    eco-views       PASS    367 s  compare_lef: PASS, desna_fex with 1537 pins and outline 252.288 BY 157.68 as frozen
    make signoff: FAIL (2 of 23 steps)

The whole run took 4 h 48 min 8 s of wall time; the largest process peaked at 30.0 GB.

The frozen flow (synthesis to final) took 3 h 23 min, four minutes more than in record 018: synthesis, placement and
the tree were faster than there, and the route stage 15 min slower, because the hold reroute ran twice (below). The hand-run sign-off took 30 min 58 s at a peak of 8.6 GB,
beside the ECO stages.

``signoff run signoff/desna_fex_eco.toml --record`` on the ECO database was also run by hand. It passed every check it
reached (lock, size, structure, design, bench, coverage, equiv, placement, crossings, grid, frozen, mutants, macros,
parasitics, electrical, slack, corners, gatesim, lvs and power) and was ended by the same shell restart after 14 min,
before ir, drc, routing, rtl, exceptions, clocks, constrained, sdc and goals had reported. It has no verdict. Its
``electrical`` check passed because the kit-update ECO's repair did buffer net9651 here (below). The ECO's own timing
report on its extracted wires gives setup +51.8 ps at SS and hold +10.6 ps at FF, with no slew or capacitance miss.

Route stage
-----------

Global routing took 10 min with no overflow. Detailed routing took 1 h 2 min (violations after its passes: 15,935,
1,561, 646, 7 and 0; peak 24.6 GB).

The hold repair (stage 5_3, 4 min) found 11 slew misses within its 10% margin on the extracted wires and inserted 10
buffers in 11 nets, then 25 hold buffers; 70 nets lost their wires. The hold reroute's first attempt stopped on
DRT-1231 (``u_strip_loader.beat_buffer[6][241]_reg/SI``) in its third pass, after 487 and 124 violations, as record
015's did. The retry released that net, read the router's design afresh (``pin_access``) and left 487, 124, 122, 1, 1
and 0 violations after its passes (34 min 51 s). This is the first run in which the retry path of the hold reroute
ran; it reached zero where the same-session retry of record 015 kept 120. The stage took 1 h 20 min in all.

The flow's ECO stage (5_4) read five pins of net9651 over the limit on the extracted wires (344.6 ps at FF), ran
``repair_design -slew_margin 10`` on them, which printed ``Found 2 slew violations`` and inserted no buffer, and then
found nothing on placement estimates. No net was routed again. ``make route-drc`` passed with 0 router violations.

Kit-update ECO
--------------

The kit-update ECO started when the frozen flow ended and took 1 h 11 min. Under the updated kit setup was +51.8 ps,
hold +7.6 ps, and 9 pins were over the slew limit, net9651's five among them (359.4 ps). Its repair inserted 5 slew
buffers in 5 nets, this time net9651 among them (split from 60 pins to 15), and 19 hold buffers; 45 nets lost their
wires. The ECO route left 227, 92, 87, 6, 6 and 0 violations after its passes. On the ECO database's extracted wires
the flow's timer finds no pin over the limit at SS or FF (worst 288.0 ps, a lane register's D pin).

Why the margin missed the net
-----------------------------

``repair_design`` takes its misses from the timer, which reads the extracted wires, but rebuilds a net with its own
wire model, and on a routed database without estimated parasitics that is the wire-load model (warning EST-0027),
which has no wire resistance. net9651's 59 loads spread over 45 x 31 um, and its far pins are slow because of the
wire's resistance, not the driver. Under the wire-load model the net needs no buffer, so the repair counts it and
leaves it. In the scratch trial of record 018 the same stage buffered that net, and in this run the kit-update ECO's
repair did, so whether ``repair_design`` buffers it depends on the layout, not on the margin. The trial of record 018
had been read as showing that the margin fixes the net.

The fix (this commit) splits every net that has a load pin within the margin on the extracted wires before
``repair_design`` runs: the loads are bisected along the longer side of their bounding box until each group has at most
12 loads within 20 um, and each group of two or more gets a BUFx4 at its centre (flow/setup.tcl, ``split_slew_nets``).
It runs in the hold repair, in the flow's ECO stage and in the kit-update ECO.

In a scratch folder, the flow's ECO stage with the split ran on this run's 5_3 database. It split net9651 into 11
groups and ``_38684_`` into 1 (12 BUFx4 in all); ``repair_design`` then found no slew miss, hold after the edits was
+9.0 ps, and 14 nets lost their wires. A restart of the shell that ran its first route ended that route in its second
pass, together with the ECO sign-off below and a CI run. Started again in a session of its own, the route left 128,
83, 82, 6, 6 and 0 violations after its passes (39 min 44 s, peak 26.1 GB). On its extracted wires the flow's timer
found no pin over the slew limit at SS or FF: the worst was 281.1 ps against 320, and ``place9635/A``, the worst pin
before, now hangs with 7 other loads on one of the new buffers. net9651 keeps 12 loads (11 buffers and one load on its
own) and 21.9 to 23.8 fF. Setup was +64.4 ps and hold +9.7 ps in the flow's timer. The final stage and a sign-off
run have not run on this database, and the split has not yet run in the hold repair or in the kit-update ECO.

Figures
-------

From the hand-run sign-off of the frozen database (it failed ``electrical`` only), beside record 018 and record 015:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Record 018
     - Record 015
   * - Setup, worst of both modes, SS
     - at least 0
     - +64.4 ps
     - +63.6 ps
     - +33.2 ps
   * - Hold, every corner (FF)
     - at least 0
     - +9.0 ps
     - +9.7 ps
     - +9.8 ps
   * - ``core_clk`` skew (sign-off's clock check)
     - none stated
     - 70.2 ps
     - 68.7 ps
     - 53.4 ps
   * - ``core_clk`` skew at SS (own clock report)
     - none stated
     - 74.7 ps
     - 73.0 ps
     - 57.0 ps
   * - Port registers around the mean arrival
     - within 50 ps
     - 15.3 ps
     - 15.7 ps
     - 15.7 ps
   * - Clock slew
     - at most 60 ps
     - 55.7 ps
     - 55.4 ps
     - 54.9 ps
   * - Slew, every pin
     - Liberty limit, 320 ps
     - 5 pins of net9651 over, 344.6 ps at FF
     - the same 5 pins, 324.8 ps
     - none over
   * - Static drop
     - at most 2%
     - 0.945% (6.6 mV)
     - 0.94%
     - 0.78%
   * - Placed cells, utilization
     - about 62,000
     - 61,064, 56.3%
     - 61,051, 56.3%
     - 61,107, 56.3%
   * - Router violations
     - 0
     - 0
     - 0
     - 120
   * - Stock DRC markers (84 of 416 windows)
     - not judged
     - 51,308
     - 51,280
     - 56,097
   * - Wire length
     - none stated
     - 516,148 um
     - 516,320 um
     - 515,518 um
   * - Power on the workload
     - none stated
     - 169.8 mW (macros 130.0, clock 11.3, sequential 15.4, combinational 13.2)
     - 169.8 mW
     - 169.8 mW

runs/019_units.png shows this run's final placement with each unit in its own colour.

What was not run or not checked
-------------------------------

- No ``--release`` sign-off ran, and no database of this run is signed off.
- The ECO database's sign-off ended after 20 of its checks, without a verdict.
- The split of commit 5bc22b7 ran through the flow's ECO stage and its route on this layout only, judged by the flow's
  timer on the extracted wires, not by the sign-off command.
- DRC markers were not classified by source for this run; their count (51,308 in 15 stock rules) is the sign-off
  command's.
