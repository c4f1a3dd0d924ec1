Clean sign-off of the frozen RTL
================================

``make signoff`` ran on a clean clone of commit 342f227 with an empty build folder, on eight threads. It rebuilt every
stage from synthesis to GDS and the views, then ran the sign-off command and the project's own checks. The RTL is that
of commit eac745a, with the READY settle counter on ``apb_clk``. The flow holds the hold-reroute change of record 014.

Every step passed, in 2 h 51 min of wall time with a peak of 28.1 GB. The sign-off command gave ``SIGNOFF PASS`` with 29
checks passing, and ``signoff run signoff/desna_fex.toml --record`` on the same build folder wrote runs/signoff.csv::

    synth         PASS     73 s
    floorplan     PASS     62 s
    place         PASS    453 s
    cts           PASS    551 s
    route         PASS   6147 s
    final         PASS    553 s
    views         PASS    197 s
    signoff       PASS    898 s  SIGNOFF PASS desna_fex
    scan-shift    PASS    179 s  scan_shift: PASS, 16 chains, 10005 flops, from build/flow/6_final.odb
    cells         PASS      6 s  cell_report: PASS, 61107 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    clocks        PASS    172 s  clock_report: PASS, 6 sessions, worst skew 57.0 ps
    reset-x       PASS      2 s  RESET-X PASS
    checks-cases  PASS    978 s  test_checks: PASS (4 cases in tests/cases/clocks)
    make signoff: PASS

Placement and the clock tree ran beside a hold-reroute trial of record 014 for part of their time, so those two
stage times are longer than in record 014 (318 s and 454 s). The thread count was eight throughout, so the trial
changed the times only.

Figures
-------

From the sign-off command's report of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - Record 012
   * - Setup, worst of both modes, SS
     - at least 0
     - +33.2 ps (``g_lane[1]`` ``e8_frac_y_inverse`` to ``e9_sample``)
     - +34.4 ps
   * - Hold, worst of both modes and every corner (FF)
     - at least 0
     - +9.8 ps (``xbus_in[10]`` to ``u_xbus.stage_one_q[10]``)
     - +8.2 ps
   * - ``core_clk`` skew at SS (sign-off's clock check)
     - none stated
     - 53.4 ps
     - 82.9 ps (own report)
   * - Port registers around the mean arrival, ``core_clk`` at SS
     - within 50 ps
     - 15.7 ps
     - 32.6 ps
   * - Clock slew
     - at most 60 ps
     - 54.9 ps
     -
   * - Static drop
     - at most 2%
     - 0.78% on VDD, 0.77% on VSS
     - 0.88%, 0.85%
   * - Slew and capacitance
     - Liberty limits
     - no pin over; worst slew 306.4 ps against 320 ps at SS
     - no pin over
   * - Die
     - at most 40,000 um2
     - 39,781 um2 (252.29 x 157.68 um)
     - same
   * - Placed cells (own cell report)
     - about 62,000
     - 61,107, SLVT 0.0% (1 cell), utilization 56.3%
     - 61,632
   * - Synthesized cells
     - none stated
     - 52,197
     - 52,341
   * - Wire length
     - none stated
     - 515,518 um, none on M1, M8 or M9
     - 523,440 um
   * - Power on the workload
     - none stated
     - 169.8 mW (macros at their stated power)
     - 170.1 mW

The macro timing and power rest on typical-only views and stated power figures, so every figure that involves the
macros is an estimate.

Route
-----

The detailed route took 38 min 22 s and ended with no violation (peak 24.3 GB). On its extracted wires setup was
+33.0 ps and hold +7.6 ps. The hold reroute repaired 4 slew misses and inserted hold buffers, locked the unchanged
cells around the legalisation, and stripped 19 nets of their wires:

- First attempt: 197 violations after the first pass and 120 after the second. The third pass stopped on DRT-1231 at
  ``u_gather.column_base[7]_reg/SI``, the same pin as in the trial of record 014.
- The stage released that net and routed again. The second attempt passed the third pass and settled at 120
  violations from the fifth pass on. It ran all 64 passes and ended there, 24 min 4 s, peak 27.5 GB.

The 120 violations are the router's own: 116 metal spacings on M1 and M2, each beside a clock net (root and trunk
nets, which the tree gives a double-spacing rule), and 4 cut spacings on V5 within single nets. The sign-off
command's routing check found none (0 shorts, 0 opens, 0 rule violations). It notes that it holds nets with a
non-default rule to the LEF's spacing, not to that rule's. The DRC deck found no marker outside its stock classes.
So the 116 spacings break only the tree's own double-spacing rule, and the 4 cut spacings break no rule that the
sign-off checks read. They are listed here because they stand in the database.

The flow's ECO stage then found no load to move and hold at +9.8 ps, so it routed nothing.

Clock trees
-----------

The own clock report passed in all six sessions. At SS, ``core_clk`` reaches 8,868 flops with insertion from 316.9
to 373.9 ps (57.0 ps of spread; the sign-off command's skew figure, from its own sampling, is 53.4 ps). By branch:

.. list-table::
   :header-rows: 1

   * - Branch
     - Flops
     - Arrival at SS
     - Spread
   * - lane 0 gate
     - 1,930
     - 328.6 to 368.4 ps
     - 39.7 ps
   * - lane 1 gate
     - 1,858
     - 316.9 to 373.9 ps
     - 57.0 ps
   * - strip loader gate
     - 2,159
     - 320.9 to 345.2 ps
     - 24.3 ps
   * - output gate
     - 1,284
     - 335.0 to 352.6 ps
     - 17.6 ps
   * - fix-up gate
     - 674
     - 336.6 to 352.3 ps
     - 15.7 ps
   * - gather gate
     - 434
     - 351.6 to 362.0 ps
     - 10.4 ps
   * - motion loader gate
     - 61
     - 344.7 to 351.5 ps
     - 6.8 ps
   * - ungated
     - 468
     - 324.4 to 350.1 ps
     - 25.7 ps

The whole spread lies inside lane 1's branch: its earliest and latest leaves set both ends. Every other branch lies
within it. The gates' roots are balanced by the tree's delay buffers, and the macro clock pins arrive ahead of their
input registers by design. What sets the skew is the spread of the lane leaves, which record 013 traced to lane flops in
the channels between the north macros. Between record 012 (82.9 ps) and this run (57.0 ps) the tree plan changed in one
way: the branch points stay over the macros (``-no_obstruction_aware``). The placement also changed between the two
runs, so the drop is not the option's alone. The rest of the spread follows where the lane flops are placed.

Hold at FF has 9.8 ps of margin. ``disp_clk`` spreads 15.7 ps over its 1,024 flops and ``apb_clk`` 17.5 ps.

Scan enable
-----------

In its ``shift`` sessions the clock report times ``scan_en`` with its 4 ns budget against each clock it reaches
(scripts/scan_enable.sdc). The worst slack is +4,921.1 ps setup at SS, at
``u_strip_loader.beat_buffer[0][121]_reg/SE`` on ``core_clk``, and +19.9 ps hold at FF, at
``g_lane[0].u_lane.e6_word[1][34]_reg/SE``. The clock gates' test enables have +5,546.8 ps setup at SS
(``u_gate_apb.u_icg/SE``).

Placement
---------

scripts/unit_report.py on 6_final.odb gives each unit's cells, with the centre of their area and the 10th to 90th
percentile in x and y (um; the die is 252.3 x 157.7 um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centre
     - x, 10 to 90%
     - y, 10 to 90%
   * - lane 0
     - 1,931
     - 68.7, 73.5
     - 27.3 to 104.8
     - 15.8 to 137.6
   * - lane 1
     - 1,859
     - 175.7, 75.3
     - 119.0 to 225.3
     - 15.3 to 138.9
   * - strip loader
     - 2,418
     - 101.5, 108.4
     - 75.6 to 131.4
     - 79.5 to 144.0
   * - gather
     - 433
     - 119.1, 71.8
     - 105.7 to 130.4
     - 56.3 to 83.3
   * - fix-up
     - 674
     - 147.3, 73.6
     - 126.7 to 171.8
     - 54.5 to 109.4
   * - motion loader
     - 128
     - 131.9, 135.3
     - 123.7 to 141.5
     - 83.0 to 154.6
   * - output
     - 1,356
     - 127.2, 48.1
     - 86.0 to 170.7
     - 32.5 to 61.2
   * - APB registers
     - 109
     - 127.3, 7.7
     - 121.3 to 133.1
     - 3.6 to 12.0
   * - frame control
     - 66
     - 132.8, 58.1
     - 124.2 to 139.1
     - 23.4 to 74.2
   * - crossing bus
     - 1,024
     - 126.2, 78.9
     - 62.1 to 190.1
     - 59.3 to 98.7

Against the floorplan in the specification (each lane's logic under its outer bank pairs; the loaders, fix-up and
gather in the centre column; the output unit and the APB file at its south end; the bus stages in two fences):

- Each lane spreads over both of its bank pairs, lane 0 from x = 27 to 105 um and lane 1 from 119 to 225 um, not
  only under the outer pair. Both reach into the channels between their bank macros, north and south (y = 15 to
  139 um). Lane 1's late clock leaves are in those channels.
- The strip loader is centred at x = 101.5 um, west of the motion macros and under lane 0's inner pair. The gather,
  fix-up and motion loader lie in the centre column, as planned.
- The output unit and the APB file sit at the south end of the centre column, as planned, by the ``pix_`` and
  ``apb_`` ports on the south edge.
- The crossing bus's two stages sit in their fences at a quarter and three quarters of the core width (x = 62 to
  190 um), as planned.

The unit-coloured picture of the final placement is runs/015_units.png.

Worst paths
-----------

scripts/path_classes.tcl and .py on 6_final.odb, with the flow's constraints and extracted wires (slow corner for
setup, fast for hold). Slack in ps; ``ends`` counts the endpoints of each class.

.. list-table::
   :header-rows: 1

   * - Class (``func``)
     - Setup
     - Hold
     - Setup path
   * - lane 0
     - 38.7
     - 10.1
     - ``e8_frac_y[0][0]`` to ``e9_sample[0][6]``
   * - lane 1
     - 33.2
     - 10.1
     - ``e8_frac_y_inverse[0][3]`` to ``e9_sample[0][6]``
   * - fix-up
     - 245.1
     - 14.2
     - ``buffer_q`` to ``fix_data_q[18]``
   * - strip loader
     - 232.8
     - 12.9
     - ``row_valid_q`` to ``beat_buffer[6][20]``
   * - gather
     - 179.2
     - 14.5
     - core reset synchroniser to ``resident``
   * - output
     - 184.8
     - 10.9
     - ``read_pointer[3]`` to ``measure_latency[7]``
   * - crossing bus in (``xbus_in`` to stage one)
     - 314.6
     - 9.8
     - ``xbus_in[20]`` to ``stage_one_q[20]``
   * - crossing bus middle (stage one to stage two)
     - 701.6
     - 13.6
     - ``stage_one_q[435]`` to ``xbus_out[435]``
   * - crossing bus out (stage two to ``xbus_out``)
     - 212.7
     - 66.7
     - ``xbus_out[2]`` register to port
   * - APB crossings, against the 1 ns bound
     - 767.3
     -
     - ``size_height[9]`` to ``u_frame_ctrl.block_rows[6]``
   * - macro inputs
     - 525.6
     - 10.5
     - ``bank_data[337]`` to lane 1 current bank 2 ``wd_in[17]``
   * - macro outputs
     - 676.1
     - 107.0
     - fixed motion bank 0 ``rd_out[8]`` to ``fix_word_q[8]``
   * - ports in
     - 110.0
     - 10.3
     - ``pix_ready`` to ``u_output.pix_data[57]``
   * - ports out
     - 121.3
     - 42.9
     - core reset synchroniser to ``row_ready``

The lanes' bilinear filter, from the fractional weights to the sample registers, limits the clock. Every other class
has at least 110 ps. Hold is tight everywhere (9.8 to 15.4 ps), which is the 10 ps hold margin the flow repairs to at
FF. In ``shift`` the worst setup is the APB crossing at +767.3 ps and the worst hold a scan input at +9.0 ps.

Congestion
----------

The global route of this run gave the same layer table as record 013 (no overflow on any layer), so record 013's
congestion section holds for it: the busiest spots are the north centre channels at 61 to 63% on M3 and lane 0
current bank 3's pin band at 70% on M5.

DRC
---

The sign-off DRC deck ran 258 rules on 84 of the die's 416 windows, drawn by the command, and judged none failing.
It left 56,097 markers in 17 rules that the command lists as broken by stock blocks too, and does not judge. By rule
(from the command's violations list for this run):

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
     - What they are
   * - V7.M8.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2, V5.M6.AUX.2
     - 47,206
     - a via's width against the metal above it. V7.M8 lies only on the supply grid, since no signal wire reaches
       M8; the other four were not traced to grid or router vias
   * - M1.S.2, M1.S.4-5, M1.S.6
     - 4,143
     - M1 spacing. The route draws no M1 wire (0 um on M1), so these are M1 shapes of the cells and of the vias onto
       their pins
   * - LIG.S.4-5, LIG.LISD.S.7, GATE.ACTIVE.S.4, V0.S.1
     - 3,701
     - local interconnect, gate and V0 spacing: layers that only the kit's cell layouts draw, between cells side by
       side
   * - V1.S.4
     - 539
     - V1 spacing, between vias onto cell pins
   * - M4.S.3, M4.S.4, M4.S.5, M5.S.5
     - 508
     - M4 and M5 spacing rules that depend on width and run length

The project neither draws nor changes any of these layers' shapes by hand: they come from the kit's cell layouts, the
power-grid generator's via arrays and the router. The sign-off command's own routing check, which holds the technology
LEF's rules, found no violation. Record 012 had 56,039 markers in the same 17 rules. The windows the deck did not run
are not checked.

What was not run or not checked
-------------------------------

- The sign-off DRC deck ran on 84 of the die's 416 windows, drawn by the command. The other windows were not checked.
- The macros are black boxes with typical-only timing views and stated power.
- The router's 120 violations described under Route stand in the database.
