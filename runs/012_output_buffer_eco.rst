ECO on the routed database: output port buffers
===============================================

The ECO stage (flow/eco.tcl, stage 5_4) ran on the routed and hold-repaired database of run 011, in the same build
folder, so that every stage before it kept the wiring of run 011.

The port buffer of an output was inserted on the output's whole net, so it also drove whatever reads that output inside
the block, and the net's do-not-touch mark kept repair away. The ECO moves those loads to the buffer's input net:

    [INFO FLW-0101] 199 loads moved from output port buffers to their input nets

They belong to 103 outputs. Among them are the ``apb_prdata`` bits, each with one load, since the read-data register
reads its own output to hold it, and ``apb_pready`` with 64, which run 011 found at 385 ps against the 320 ps limit.

First attempt
-------------

Commit c47f1b1, on the same routed database. The ECO repaired slew on the extracted wires of run 011, then routed the 210 changed nets in about 15
minutes with no violation left. Sign-off with ``--record`` on the result::

    SIGNOFF FAIL desna_fex (not signed off): 25 passed; failed: ir, clocks, electrical, record
    fail slew/func/SS: 3 pins over; worst _90709_/A 0.3383 ns (at most 0.32), port_buffer488/A 0.3236 ns (at most 0.32)

``ir``, ``clocks`` and ``record`` failed only on pending rows that had nothing left to hold. The three pins lie on
``port_net488``. Its driver is ``u_xbus.stage_one_q[6]``, the end of a scan chain, whose port buffer used to drive the
bus's inverter 120 um to the east as well. Once that load moved, the flop drove the long wire itself, and repair read the
net's old extracted wire, which still had only the buffer on it. That run wrote runs/signoff.csv.

Second attempt
--------------

The ECO now repairs slew on placement estimates, with a 10 ps margin, and judges hold on the extracted wires again::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
    [INFO FLW-0103] Worst hold slack after the edits 7.2 ps
    [INFO FLW-0104] 214 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - ECO, first attempt
     - ECO, second attempt
   * - Setup slack, worst (SS)
     - +34.0 ps
     - +34.4 ps
     - +34.4 ps
   * - Hold slack, worst (FF)
     - +7.2 ps
     - +8.2 ps
     - +8.2 ps
   * - Pins over the slew limit at SS
     - 86
     - 3
     - 0
   * - Cells
     - 61,626
     - 61,629
     - 61,632

The second attempt (commit d56ea9d) routed 214 nets with no violation left. Sign-off with ``--record`` on the result,
which wrote the runs/signoff.csv that is committed::

    SIGNOFF PASS desna_fex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static drop stayed at 0.88% and port-register skew at 32.6 ps. ``record`` is not applicable in a run that writes the
figures, and it compares them from the next run on.

The project's own clock report still fails on this layout, since the READY settle counter sits behind the APB gate
(record 011). Its RTL fix came after this layout was built, so ``make signoff`` has not yet passed as a whole. The
own checks on this layout::

    scan_shift: PASS, 16 chains, 10005 flops, from build/flow/6_final.odb
    cell_report: PASS, 61632 cells, SLVT 0.0%, utilization 56.4%, 0 banned cells
    clock_report: FAIL (3), 6 sessions, worst skew 82.7 ps

The placement stage now gives output buffers their port alone, so a fresh build has nothing for this ECO to move. That
placement was tried through detailed placement only (no output buffer with an inner load, setup slack +90.3 ps).
