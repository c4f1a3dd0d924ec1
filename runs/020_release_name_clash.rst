Second release attempt: the slew split's names
===============================================

``make signoff NUM_CORES=8 RELEASE=1`` ran on a clean clone of commit 23dd10c with an empty build folder, as the
release 1.1 run. That commit holds the slew split before ``repair_design`` (5bc22b7) on top of the flow of record 019.
The frozen flow passed with 0 router violations, but its sign-off run failed, and so did the scan flush and one of the
checks' cases, all on the netlist's names. The run was stopped during the kit-update ECO's route, after 2 h 58 min.

Steps
-----

From the run's console, in the order the steps ended::

    kit-update      PASS     32 s  test_kit_update: PASS
    synth           PASS    104 s
    floorplan       PASS    111 s
    place           PASS    524 s
    cts             PASS    739 s
    route           PASS   6283 s
    final           PASS    710 s
    views           PASS    382 s
    route-drc       PASS      1 s  route_violations: PASS, 0 router violations
    signoff         FAIL   1419 s  SIGNOFF FAIL desna_fex (not signed off)
    release         FAIL           not run, needs signoff
    scan-shift      FAIL      8 s  scan_shift: FAIL: iverilog failed:
    cells           PASS      7 s  cell_report: PASS, 61084 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    clocks          PASS    201 s  clock_report: PASS, 6 sessions, worst skew 74.4 ps
    reset-x         PASS      1 s  RESET-X PASS
    checks-cases    FAIL     13 s  test_checks: FAIL (1 of 2 cases in tests/cases/scan)

The frozen flow (synthesis to final) took 2 h 22 min, an hour less than in record 019 on the same thread count: the
route stage took 1 h 45 min against 2 h 41 min. Detailed routing left 15,937, 1,424, 657, 7, 4, 4 and 0 violations
after its passes. The hold repair (5_3) split three nets for slew on the extracted wires (net9629 into 8 groups,
net9651 into 11, net8729 into 8; 27 BUFx4 in all), then inserted 4 slew buffers and 24 hold buffers, and 87 nets lost
their wires. The hold reroute's first attempt did not stop on DRT-1231 this time and left 374, 120, 114, 1 and 0
violations after its passes. The flow's ECO stage (5_4) found no slew miss within its margin and split no net, with
hold +9.3 ps and setup +62.6 ps in the flow's timer; no net was routed again.

Cause
-----

``insert_buffer`` numbers the buffer and its new net alike, and the split gave both the stem ``slew_split``, so each
of the 27 buffers and its output net had the same name (``slew_split17716`` and so on). The database holds instances
and nets apart, but a Verilog module and a SPEF file do not:

- The sign-off run's ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and ``gatesim`` checks
  stopped when Yosys read the final netlist (``Cannot add cell `\slew_split17716' because a signal with the same name
  was already created``), and ``parasitics`` found the 27 nets without parasitics at every corner. Its verdict:
  ``SIGNOFF FAIL desna_fex (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
  parasitics``. ``electrical``, ``slack``, ``drc`` and ``routing`` passed.
- The scan flush and its bad-input case stopped when Icarus read the netlist
  (``'slew_split17716' has already been declared in this scope``).

The scratch trial of record 019 ran the split in the flow's ECO stage and its route only, and judged the result with
the flow's timer, which reads the database; no netlist was written there, so the clash did not show.

The fix (commit 8a1c69f) gives the nets the stem ``slew_split_net``. It changes only that name in ``split_slew_nets``,
which runs first in the hold repair (5_3), so every stage before 5_3 is unchanged by it.

Figures of this run
-------------------

From the failed sign-off run, which timed the design with the 27 clashing nets left without parasitics: setup +62.6
ps at SS, hold +9.3 ps at FF, 43,996 timed endpoints, cell area 8,618.8 um2, wire length 516,300 um; ``electrical`` passed with no pin over
its limit. They are not the figures of a signed-off database.

What was not run or not checked
-------------------------------

- The run was stopped in the kit-update ECO's route, so the ECO database, its checks and both ``--release`` runs did
  not run.
- No figure of this run is signed off.
