Release 1.1
===========

The release run of record 020 was continued after the fix of commit 8a1c69f, in the same build folder, on eight
threads. The fix changes only the name of the nets that ``split_slew_nets`` creates, and that procedure runs first in
the hold repair (5_3), so the stages up to detailed routing (5_2) were kept from the clean run of commit 23dd10c, and
every stage from 5_3 on, the kit update, the ECO stages, the views and every check ran again under commit 8a1c69f.
This is therefore not one clean ``make signoff`` of a single commit:

- In build/flow, the results up to ``5_2_route`` stayed; ``flow/setup.tcl`` of 8a1c69f was given the date that the
  clean clone of 23dd10c had given it, so that make took those stages as up to date, and every result from
  ``5_3_repair`` on was deleted. ``make -n final`` then listed the stages from 5_3 on and nothing before.
- build/checks, build/eco, build/kit and build/views were emptied.
- The step graph of ``make signoff RELEASE=1`` (scripts/full_signoff.py with ``--release``) ran with only build/flow
  exempt from its clean start.

Steps
-----

From the run's console, in the order the steps ended::

    synth           PASS      0 s  (up to date)
    floorplan       PASS      0 s  (up to date)
    place           PASS      0 s  (up to date)
    cts             PASS      0 s  (up to date)
    kit-update      PASS     33 s  test_kit_update: PASS
    route           PASS   2387 s  (5_3 and 5_4 only)
    final           PASS    784 s
    views           PASS    382 s
    route-drc       PASS      1 s  route_violations: PASS, 0 router violations
    signoff         PASS   1445 s  SIGNOFF PASS desna_fex
    scan-shift      PASS    324 s  scan_shift: PASS, 16 chains, 10005 flops, from build/flow/6_final.odb
    cells           PASS     14 s  cell_report: PASS, 61084 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    clocks          PASS    335 s  clock_report: PASS, 6 sessions, worst skew 74.4 ps
    reset-x         PASS      3 s  RESET-X PASS
    release         FAIL   1467 s  SIGNOFF FAIL desna_fex (not signed off): failed: routing
    checks-cases    PASS   1065 s  test_checks: PASS (4 cases in tests/cases/clocks)
    eco             PASS   4990 s
    eco-route-drc   PASS      0 s  route_violations: PASS, 0 router violations
    eco-signoff     PASS   1279 s  SIGNOFF PASS desna_fex_eco
    eco-release     FAIL           not run, needs release
    eco-cells       PASS      7 s  cell_report: PASS, 61099 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    eco-scan-shift  PASS    264 s  scan_shift: PASS, 16 chains, 10005 flops, from build/eco/6_final.odb
    eco-clocks      PASS    224 s  clock_report: PASS, 6 sessions, worst skew 73.4 ps
    eco-macros      PASS      8 s  check_macros: PASS, 20 macros
    eco-views       PASS    329 s  compare_lef: PASS, desna_fex with 1537 pins and outline 252.288 BY 157.68 as frozen
    make signoff: FAIL (2 of 25 steps)

The step graph took 2 h 51 min 13 s of wall time from 5_3 on, with 26.6 GB in its largest process.

Near the end of the ``signoff`` step free memory fell to 7 GB beside the ECO route, and from then on the ECO route was
paused by its process id whenever less than 2.5 GB was free (about 2 min 20 s in all, within the ``release`` step).
That margin was too small. The ``release`` step failed on memory, not on the design: one tile of the sign-off command's routing check was ended by
the kernel's out-of-memory killer (``openroad exited with -9``; the kernel log names an 8 GB process) while the
kit-update ECO's route held 24 GB beside it. Every other check of that run passed. ``signoff run
signoff/desna_fex.toml --release`` was then run again on the same folder, outside the step graph, with the ECO route paused by its
process id whenever less than 8 GB of memory was free, and gave ``SIGNOFF PASS desna_fex: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` (21 min 24 s, 8.7 GB). The earlier ``signoff`` step with ``--record`` had
given ``SIGNOFF PASS desna_fex: 28 passed`` and written the record. For the ECO database, the ``eco-release`` step did not
run, since it needs the ``release`` step; ``signoff run signoff/desna_fex_eco.toml --release`` was run outside the step graph on the
same folder once ``eco-signoff`` had written the record, and gave ``SIGNOFF PASS desna_fex_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults`` (21 min 19 s, 10.2 GB). The ``eco-signoff`` step with ``--record`` had
given ``SIGNOFF PASS desna_fex_eco: 29 passed``.

The frozen database
-------------------

Its stages up to 5_2 are those of record 020 (from the start of synthesis to the extracted detailed route in about 1 h 30 min, by the files' dates; detailed routing left
15,937, 1,424, 657, 7, 4, 4 and 0 violations after its passes). The hold repair made the same edits as there: three
nets split for slew on the extracted wires (net9629 into 8 groups, net9651 into 11, net8729 into 8; 27 BUFx4), then
4 slew buffers and 24 hold buffers, with 87 nets routed again. The hold reroute's first attempt left 374, 120, 114, 1
and 0 violations, the same sequence as in record 020, without DRT-1231. The flow's ECO stage (5_4) found nothing within
its margin, with setup +62.6 ps and hold +9.3 ps in the flow's timer, and routed nothing again. The final netlist names
each new net ``slew_split_netN``.

The ECO database
----------------

The kit-update ECO started when the frozen flow ended. Its 4990 s include about 14 min in which its route was paused
for memory (above). The frozen database held no banned cell, so no cell was swapped. Under the updated kit the flow's
timer read setup +50.0 ps at SS, hold +8.7 ps at FF and no pin over the slew limit; within the 10% margin, the split
gave ``_38684_`` and ``_38672_`` one buffer each, and ``repair_design`` inserted 4 buffers in 4 nets. No setup repair
was needed, and 9 hold buffers went in for 8 endpoints; 29 nets lost their wires. The ECO route left 159, 82, 78, 9, 9
and 0 violations after its passes (1 h 1 min, peak 26.0 GB). On its extracted wires the ECO's own timing report gives
setup +50.2 ps and hold +9.9 ps in ``func`` (hold +9.1 ps in ``shift``), with no slew or capacitance miss.

Figures
-------

From the ``--release`` sign-off runs and the own checks of this run, beside release 1.0 (records 015, 016):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``desna_fex``
     - ``desna_fex_eco``
     - Release 1.0: ``desna_fex`` (015), ``desna_fex_eco`` (016)
   * - Setup, worst of both modes, SS
     - at least 0
     - +62.6 ps (``shift`` +771.5 ps)
     - +50.2 ps (``shift`` +765.6 ps)
     - +33.2 ps, +17.9 ps
   * - Hold, every corner (FF)
     - at least 0
     - +9.3 ps
     - +9.9 ps
     - +9.8 ps, +9.5 ps
   * - Port registers around the mean arrival
     - within 50 ps
     - 15.7 ps
     - 16.9 ps
     - 15.7 ps, 17.5 ps
   * - Clock slew
     - at most 60 ps
     - 55.6 ps
     - 59.3 ps
     - 54.9 ps, 56.8 ps
   * - ``core_clk`` skew at SS (own clock report)
     - none stated
     - 74.4 ps, 315.0 to 389.4 ps over 8,868 flops
     - 73.4 ps, 315.1 to 388.5 ps over 8,868 flops
     - 57.0 ps, 57.0 ps
   * - Slew, every pin
     - Liberty limit, 320 ps
     - none over (worst 284.6 ps)
     - no pin over its limit (worst 290.4 ps of 320), every port but the clocks buffered
     - none over
   * - Static drop
     - at most 2% per rail
     - 0.94% on VDD, 0.94% on VSS
     - 0.95% on VDD, 0.95% on VSS
     - 0.78%, 0.79%
   * - Router violations (own route check)
     - 0
     - 0
     - 0
     - 120, 0
   * - Placed cells (own cell report)
     - about 62,000
     - 61,084, utilization 56.3%
     - 61,099 cells, utilization 56.3%
     - 61,107, 61,113
   * - Power on the workload
     - none stated
     - 169.8 mW (macros 130.0, clock 11.3, sequential 15.4, combinational 13.2)
     - 170.5 mW (macros 130.0, clock 11.4, sequential 15.4, combinational 13.6)
     - 169.8 mW, 170.5 mW
   * - Sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` with ``--release``, 29 checks
     - ``SIGNOFF PASS`` with ``--release``, 30 checks; cell report ``--strict``, scan shift, clock report and macro check pass
     - ``SIGNOFF PASS`` with ``--release``, 29 and 30 checks (record 017)

The macro figures rest on typical-only views and stated power, as in release 1.0. ``scan_en`` timed by the own clock
report in ``shift`` (scripts/scan_enable.sdc): worst setup +4718.5 ps at SS, worst hold +14.8 ps at FF.

runs/021_units.png shows the final placement of the frozen database with each unit in its own colour, and
runs/routed.png its routed layout.

What was not run or not checked
-------------------------------

- The release is not one clean ``make signoff`` of one commit: the stages up to 5_2 come from the clean run of
  23dd10c (record 020), whose inputs to those stages equal those of 8a1c69f except for the one name in
  ``split_slew_nets``, which no stage before 5_3 runs. The stages are not bit-exact from run to run (record 015),
  so a clean run of 8a1c69f may give other figures.
- The ``release`` step of the step graph failed on memory; its pass comes from the run outside the step graph on the same databases.
  The step graph runs the frozen database's sign-off beside the ECO route, and on this machine that left too little
  memory once; it is not changed here.
- DRC markers were not classified by source for this run; their count is the sign-off command's.
