First make signoff from a clean checkout
========================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit db03469 with an empty build folder. It rebuilt every stage
from synthesis to GDS and the hand-off views, then ran ``signoff run signoff/desna_fex.toml`` and the project's own
checks. The stages took 2 h 1 min, 97 min of it in detailed routing and the routed hold repair, and sign-off another
12 min.

This run carries four changes from run 010:

- The APB file's registers that APB inputs write (CTRL, FRAME_SIZE, the DONE flag, the busy flag and the start toggle)
  run on the free ``apb_clk``.
- Each scan chain starts and ends on a flop of an ungated branch, taken from the southernmost ungated flops of its strip.
- Every port except the three clocks gets a ``BUFx2_ASAP7_75t_R`` at placement (1,524 buffers), and the port's net is
  marked do not touch so that repair keeps it.
- M8 and M9 straps at 10.8 um, half the pitch of run 010.

Three trial starts stopped before routing. The first port buffers were marked do not touch themselves, which
global_connect skips (ODB-0383) and the placer's repair refuses (RSZ-3006). Marking the supply nets with the port nets
left 5,800 repair buffers unpowered (ODB-0379). The floorplan check's new supplies rule caught both on the placed
database.

Verdict::

    SIGNOFF FAIL desna_fex (not signed off): 25 passed; failed: ir, clocks, electrical; open: record; not applicable:
    frozen, antenna, rebuilt, levels, faults

``ir`` and ``clocks`` failed only because their pending rows no longer had a miss to hold. ``electrical`` failed on
slew alone::

    fail slew/func/SS: 86 pins over; worst _68838_/C 0.385 ns (at most 0.32), _68994_/C 0.3849 ns (at most 0.32)
    fail pending/port_buffers: nothing fails under the pending row desna_fex:electrical:port_buffers: remove the row

The 86 pins are the loads of ``apb_pready`` inside the block. The port buffer was inserted on the output's whole net,
so it drove the 64 reset-gating loads as well as the port, and the net's do-not-touch mark kept repair away from it.
Record 012 mends it in the ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 011
   * - Setup slack, worst (SS)
     - +27.0 ps
     - +34.0 ps
   * - Hold slack, worst (FF)
     - +4.4 ps
     - +7.2 ps
   * - Static drop, VDD
     - 2.07%
     - 0.88% (VSS 0.85%)
   * - Port registers around the mean arrival
     - 50.97 ps
     - 32.6 ps
   * - Ports without a buffer
     - 30
     - 0
   * - Pins over the slew limit at SS
     - 22
     - 86
   * - Cells, cell area
     - 61,615, 8,764.7 um2
     - 61,626, 8,647.8 um2
   * - Utilization
     - 56.7%
     - 56.3%
   * - Power on the workload
     - 169.9 mW
     - 170.1 mW

Global route had no overflow (M2 36.6%, M3 23.1%, M4 26.3%, M6 24.2% of capacity), and both detailed routes ended with
0 violations. DRC reported no violation beyond the stock classes. The worst setup path at SS runs from a lane's
fraction register through its bilinear weight arithmetic::

    Startpoint: g_lane[1].u_lane.e8_frac_y[0][7]_reg
    Endpoint: g_lane[1].u_lane.e9_sample[1][23]_reg
        35   35.2890    0.0768    0.0615    0.5038 v place9590/Y (BUFx5_ASAP7_75t_L)
         5    4.5650    0.0295    0.0463    0.8387 v _59917_/Y (MAJx2_ASAP7_75t_L)
                                            1.2178   data arrival time
                                            0.0340   slack (MET)

The project's own checks on the same database::

    scan-shift    PASS  scan_shift: PASS, 16 chains, 10005 flops, from build/flow/6_final.odb
    cells         PASS  cell_report: PASS, 61626 cells, SLVT 0.0%, utilization 56.3%, 0 banned cells
    clocks        FAIL  clock_report: FAIL (3), 6 sessions, worst skew 82.9 ps
    reset-x       PASS  RESET-X PASS
    checks-cases  PASS  test_checks: PASS (3 cases in tests/cases/clocks)

At SS, ``core_clk`` reaches its 8,868 flops 312 to 395 ps after the port (82.9 ps of skew), with its 401 port
registers from 6.9 ps before to 17.5 ps after the mean. ``disp_clk`` has 46.9 ps of skew and ``apb_clk`` 16.9 ps.

The clock report still finds two port registers behind the APB gate at each corner of ``func``:
``u_apb_regs.settle_q[0]`` and ``[1]``. The settle counter decides READY, which reaches ``apb_pslverr`` in the access
phase, so it is a port register too. The counter moves to ``apb_clk`` in the RTL after this run, and the gate's enable
keeps only the completion event and the crossing reset.
