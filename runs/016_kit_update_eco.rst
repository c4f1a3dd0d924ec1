Kit-update ECO of the frozen database
=====================================

The frozen database is the ``6_final.odb`` of record 015 (clean ``make signoff`` of commit 342f227). In the same
build folder, at commit 342f227 with the later documentation and view-folder commits pulled in:

- ``make kit-update`` built the updated kit in build/kit/asap7 and its test passed.
- ``make eco NUM_CORES=8`` ran the ECO stages in build/eco: replacement, extraction with the updated rules, repair,
  ECO route, fill and GDS, extraction and timing reports.
- ``make eco-signoff`` ran the sign-off command on signoff/desna_fex_eco.toml and the own checks on the ECO database.
  All 29 of the command's checks that judge the design passed. Its ``record`` check failed, because runs/signoff.csv
  had no row for ``desna_fex_eco`` yet. ``signoff run signoff/desna_fex_eco.toml --record`` then gave ``SIGNOFF PASS``
  with 29 checks passing, and wrote the ECO's rows of runs/signoff.csv.
- ``make views`` and ``make eco-views`` wrote the two databases' views into build/views/desna_fex and
  build/views/desna_fex_eco. The LEF comparison passed (1,537 pins, outline 252.288 x 157.68 um, as frozen), and the
  pin-order files are equal.

Replacement
-----------

The frozen database holds no banned cell, so the replacement step swapped nothing and rebuilt nothing::

    [INFO FLW-0202] 0 banned cells in the frozen database
    [INFO FLW-0205] 0 cells swapped, 0 rebuilt from other cells

Synthesis excludes every xp and x1p size (the flow's dont-use list), which covers XOR2xp5, XNOR2xp5 and HAxp5. ABC maps
to single-output gates, and the flow gives Yosys no adder map, so no full adder (FAx1) is used. Flops map to LVT, and
the one SLVT cell of the database is not a flop. The replacement itself is shown on tests/cases/banned_cells, which
holds full and half adders and the banned XOR and XNOR cells (``make eco-replace-case``, part of ``make test``).

What the update cost before repair
----------------------------------

The ECO's own timing (eco/repair.tcl) on the frozen wires, extracted again with the updated rules and timed with the
updated Liberty, against the frozen database's own final report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, installed kit
     - Frozen wires, updated kit
   * - Setup at SS
     - +33.2 ps
     - +18.3 ps
   * - Hold at FF
     - +9.8 ps
     - +9.5 ps
   * - Pins over their slew limit
     - 0
     - 15 (on 3 nets)
   * - Pins over their capacitance limit
     - 0
     - 0

Repair inserted 3 buffers on the 3 nets over the slew limit and 3 hold buffers where hold at FF was below the flow's
10 ps margin. Setup needed no repair. Legalisation moved only the new cells, and 12 nets lost their wires for the ECO
route.

What the ECO changed
--------------------

The ECO route took 30 min 13 s on eight threads (peak 26.3 GB) and ended with no violation. Its first pass left 131
of the router's violations, which include the 120 that the frozen database's hold reroute left against the clock
tree's double-spacing rule (record 015). Six passes later none was left.

The sign-off command's frozen check against the frozen database:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - logic, pins, pin order, outline
     - 0 changes each
   * - cells added
     - 6 (3 slew buffers, 3 hold buffers)
   * - cells removed, resized, moved
     - 0
   * - nets rerouted
     - 86

``equiv`` proved the ECO netlist against the frozen synthesized netlist: 614 of 614 outputs, 10,008 registers' next
states, 10,005 clocks and resets, and 1,372 macro inputs. The macro check found all 20 macros at their frozen origin
and orientation.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``desna_fex`` (record 015, installed kit)
     - ``desna_fex_eco`` (updated kit)
   * - Setup, worst of both modes, SS
     - at least 0
     - +33.2 ps
     - +17.9 ps (the same lane 1 filter path)
   * - Hold, worst of both modes, FF
     - at least 0
     - +9.8 ps
     - +9.5 ps
   * - Port-register skew, ``core_clk`` at SS
     - within 50 ps
     - 15.7 ps
     - 17.5 ps
   * - Clock slew
     - at most 60 ps
     - 54.9 ps
     - 56.8 ps
   * - ``core_clk`` skew at SS (own clock report)
     - none stated
     - 57.0 ps (316.9 to 373.9 ps)
     - 57.0 ps (317.6 to 374.6 ps)
   * - Worst slew at SS
     - at most 320 ps
     - 306.4 ps
     - 314.2 ps
   * - Static drop
     - at most 2%
     - 0.78% VDD, 0.77% VSS
     - 0.79% VDD, 0.78% VSS
   * - Banned cells, SLVT share
     - none, at most 35%
     - (installed kit) 0.0%
     - 0 banned, 0.0%
   * - Placed cells
     - about 62,000
     - 61,107
     - 61,113
   * - Power on the workload
     - none stated
     - 169.8 mW
     - 170.5 mW
   * - ``scan_en`` in ``shift`` (own clock report)
     - at least 0
     - +4,921.1 ps setup SS, +19.9 ps hold FF
     - +4,920.9 ps setup SS, +20.3 ps hold FF

The own checks on the ECO database::

    cell_report: PASS, 61113 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells (--strict)
    scan_shift: PASS, 16 chains, 10005 flops, from build/eco/6_final.odb
    clock_report: PASS, 6 sessions, worst skew 57.0 ps
    check_macros: PASS, 20 macros

The DRC deck ran on 84 of the die's 416 windows and judged no rule failing. It left 56,104 markers in the same 17 stock
rules as record 015 (56,097 there).

What was not run
----------------

- The ECO ran in the build folder of record 015 and not from a fresh checkout of its own. The frozen stages were not
  rebuilt for it.
- ``make eco-signoff`` was run again after the ``--record`` run, and passed (record 017).
