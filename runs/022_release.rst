Release 1.2: ready after a transfer, one clean run
===================================================

``make signoff NUM_CORES=8 RELEASE=1`` ran on a clean clone of commit bac2745 with an empty build folder and passed all
25 steps in 2 h 53 min 49 s, with 26.4 GB in its largest process. Both databases gave ``SIGNOFF PASS`` in ``--release``
runs, and every own check passed. Nothing ran outside the step graph.

Cause and fix
-------------

The bench run ``test=alternating`` (commit 9cc2506) offers row or motion beats on a fixed pattern of cycles, every other
cycle in either phase and, for rows, one cycle in four, without looking at ready. On the loaders of 342f227 it failed
9 of its 10 frames, each stopped 2000 cycles after its last beat::

    BENCH FAIL small: frame stopped, no beat on any stream since core cycle 2404, 0 of 512 pairs, 256 of 256 rows,
    0 of 8 motion beats, row_ready 1 in 0 cycles since the last row, mv_ready 1 in 1315 since the last motion beat
    BENCH FAIL 9 errors and 0 pixel mismatches in test alternating

Both loaders dropped their registered ready for a cycle after every cycle in which it was 1, transfer or not: the
motion loader always, and the strip loader in front of the frame's last beat and when its beat buffers had one place
left. A source offering in the other phase never met ready. Commit be200d1 qualifies those terms with the same cycle's
valid, so ready falls only after a transfer. With valid held at 1 the logic is unchanged. The run then passed, and in
this run it passed on the RTL and on the synthesized and final netlists (gatesim, seeds 1 to 3 and all-ones), with
1.6 pixels per cycle on every alternating frame.

The same run also carries two changes of the build:

- The clock report reads the kit of the database it judges (commit bac2745). The ECO database's report now reads the
  updated kit's Liberty and extraction rules; until then it read the installed kit's, as the frozen database's report
  does.
- No check runs beside the kit-update ECO's route, and no two sign-off runs overlap. In record 021 a sign-off run
  beside that route was ended for memory.

Steps
-----

From the run's console, in the order the steps ended::

    kit-update      PASS   22 s  test_kit_update: PASS
    synth           PASS   66 s
    floorplan       PASS   61 s
    place           PASS  323 s
    cts             PASS  465 s
    route           PASS 4023 s
    final           PASS  417 s
    views           PASS  142 s
    route-drc       PASS    0 s  route_violations: PASS, 0 router violations
    eco             PASS 2121 s
    eco-route-drc   PASS    0 s  route_violations: PASS, 0 router violations
    eco-cells       PASS    4 s  cell_report: PASS, 61157 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    eco-scan-shift  PASS  140 s  scan_shift: PASS, 16 chains, 10005 flops, from build/eco/6_final.odb
    eco-clocks      PASS  145 s  clock_report: PASS, 6 sessions, worst skew 77.3 ps
    eco-macros      PASS    7 s  check_macros: PASS, 20 macros
    eco-views       PASS  226 s  compare_lef: PASS, desna_fex with 1537 pins and outline 252.288 BY 157.68 as frozen
    signoff         PASS  759 s  SIGNOFF PASS desna_fex
    scan-shift      PASS  123 s  scan_shift: PASS, 16 chains, 10005 flops, from build/flow/6_final.odb
    cells           PASS    5 s  cell_report: PASS, 61143 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    clocks          PASS  135 s  clock_report: PASS, 6 sessions, worst skew 74.1 ps
    reset-x         PASS    1 s  RESET-X PASS
    eco-signoff     PASS  764 s  SIGNOFF PASS desna_fex_eco
    checks-cases    PASS  568 s  test_checks: PASS (4 cases in tests/cases/clocks)
    release         PASS  704 s  SIGNOFF PASS desna_fex
    eco-release     PASS  726 s  SIGNOFF PASS desna_fex_eco
    make signoff: PASS

The frozen flow took 1 h 29 min 15 s from synthesis to the final database (2 h 21 min in record 020, same thread
count), the ECO 35 min, and the four sign-off runs 49 min one after another. The ``--record`` runs gave ``SIGNOFF PASS desna_fex: 28 passed`` and
``SIGNOFF PASS desna_fex_eco: 29 passed``; the ``--release`` runs ``SIGNOFF PASS desna_fex: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`` and ``SIGNOFF PASS desna_fex_eco: 30 passed; not applicable:
antenna, rebuilt, levels, faults``.

The frozen database
-------------------

Global routing ended with no overflow (20.1% of the routing resource used) and, on estimates, setup +18.2 ps and
hold +7.4 ps after 12 slew buffers, 2 setup buffers and 347 hold buffers. Detailed routing left 14,791, 1,602, 683, 4,
1, 1 and 0 violations after its passes (33 min 20 s, peak 24.5 GB). The hold repair split three nets for slew on the
extracted wires (net8050 and net8513 into 8 groups each, ``_38494_`` into 1; 17 BUFx4), then ``repair_design``
inserted 2 buffers and the hold repair 62, and 148 nets were routed again. The hold reroute left 325, 117, 117 and 0
violations, without DRT-1231 (20 min 8 s, peak 24.4 GB). The flow's ECO stage (5_4) found hold at +9.1 ps after its
edits and routed nothing again. The flow's timer gives setup +48.4 ps and hold +9.1 ps on the final extracted wires.

The ECO database
----------------

The frozen database held no banned cell, so no cell was swapped. On the frozen wires under the updated kit the ECO's
timer read setup +38.3 ps and hold +8.8 ps, with no slew or capacitance miss. Within the 10% slew margin the split gave
``port_net467`` 5 buffers, ``repair_design`` inserted 4 buffers in 3 nets, and 5 hold buffers went in; 23 nets lost
their wires. The ECO route left 158, 63, 66, 7, 7 and 0 violations (25 min 22 s, peak 25.8 GB). On its extracted wires
the ECO's timing report gives setup +39.5 ps and hold +9.3 ps in ``func`` (hold +8.6 ps in ``shift``).

Figures
-------

From the ``--release`` sign-off runs and the own checks of this run, beside release 1.1 (record 021):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``desna_fex``
     - ``desna_fex_eco``
     - Release 1.1: ``desna_fex``, ``desna_fex_eco``
   * - Setup, worst of both modes, SS
     - at least 0
     - +48.4 ps (``shift`` +763.8 ps)
     - +39.5 ps (``shift`` +757.2 ps)
     - +62.6 ps, +50.2 ps
   * - Hold, every corner (FF)
     - at least 0
     - +9.2 ps
     - +9.3 ps
     - +9.3 ps, +9.9 ps
   * - Port registers around the mean arrival
     - within 50 ps
     - 18.3 ps
     - 19.6 ps
     - 15.7 ps, 16.9 ps
   * - Clock slew
     - at most 60 ps
     - 54.1 ps
     - 58.4 ps
     - 55.6 ps, 59.3 ps
   * - ``core_clk`` skew and insertion at SS (own clock report)
     - none stated
     - 74.1 ps, 317.5 to 391.5 ps
     - 77.3 ps, 322.5 to 399.8 ps
     - 74.4 ps, 73.4 ps
   * - ``scan_en`` in ``shift`` (own clock report)
     - at least 0
     - setup +4897.0 ps (SS), hold +22.7 ps (FF)
     - setup +4899.4 ps (SS), hold +40.8 ps (FF)
     - +4718.5 ps, +14.8 ps (frozen only)
   * - Slew, every pin
     - Liberty limit, 320 ps
     - none over (worst 279.9 ps)
     - none over (worst 282.1 ps)
     - 284.6 ps, 290.4 ps
   * - Static drop
     - at most 2% per rail
     - 0.91% on VDD, 0.87% on VSS
     - 0.92% on VDD, 0.88% on VSS
     - 0.94%, 0.95%
   * - Router violations (own route check)
     - 0
     - 0
     - 0
     - 0, 0
   * - Placed cells (own cell report)
     - about 62,000
     - 61,143, utilization 56.3%
     - 61,157, utilization 56.3%
     - 61,084, 61,099
   * - Power on the workload
     - none stated
     - 169.8 mW (macros 130.0, clock 11.3, sequential 15.3, combinational 13.2)
     - 170.5 mW (macros 130.0, clock 11.5, sequential 15.4, combinational 13.6)
     - 169.8 mW, 170.5 mW

The frozen database's clock report read the installed kit (``/opt/orfs/flow/platforms/asap7``, as its report's second
line says) and the ECO database's the updated kit (build/kit/asap7). In record 021 both read the installed kit. The
ECO's insertion now rises over the frozen database's by 5.0 to 8.3 ps at SS, where record 021 showed none. The skew of
both is set by lane 1's gated branch, which spreads 68.9 ps within itself in the frozen database (322.7 to 391.5 ps)
and 69.6 ps in the ECO database.

runs/022_units.png shows the final placement of the frozen database with each unit in its own colour, and
runs/routed.png its routed layout.

What was not run or not checked
-------------------------------

- The macro figures rest on typical-only views and stated power, as before.
- The DRC deck ran on 84 of the die's 416 windows; 50,746 markers (ECO: 50,744) in 15 rules that stock blocks break
  too were not judged by the sign-off command, and were not classified here.
- The stages are not bit-exact from run to run (record 015); the figures are those of this run.
