Integration notes
=================

These notes are for placing Desna-FEX in the SoC. The SoC has two copies, one for each eye, each a separate instance of the
same hardened block.

Block views
-----------

``make views`` writes the hand-off views of the routed block into build/views/: GDS, LEF abstract, a Liberty timing model
for each corner (SS, TT, FF), the netlist, SPEF for each corner, the SDC of each mode and the pin order. Each timing model is
written in an OpenROAD session with only its own corner loaded, because with several loaded the fast model gets the slow
corner's clock-to-output and hides hold misses at the top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 1.000 ns
     - north edge, centre
   * - ``disp_clk``
     - 1.000 ns
     - west edge, in the bus band. It clocks only the two stages of the crossing bus
   * - ``apb_clk``
     - 10.000 ns
     - south edge, centre

The three clocks are asynchronous to each other, and the block synchronises every crossing itself. Both resets are
asynchronous inputs with a minimum low time of 40 ns, and both clocks must run while a reset is low. The interface
document gives what each reset does alone and together.

Port timing
-----------

Each interface's budget holds outside the block in both directions and counts from the mean clock arrival at the block's
port registers. Ports are timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. Every port except the three
clocks meets one buffer inside the block (``BUFx2_ASAP7_75t_R`` or a size that repair chose), so an input presents a
single buffer input and an output is driven by a buffer.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``row_*``
     - 550 ps
   * - ``mv_*``
     - 500 ps
   * - ``pix_*``
     - 400 ps
   * - ``xbus_*``
     - 450 ps
   * - ``apb_*``
     - 4 ns

The crossing bus has a fixed latency of two ``disp_clk`` cycles and no reset. Bit i of ``xbus_in`` and ``xbus_out`` lies at
the same height on the west and east edges, so a neighbour's bus can run straight through.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 12 shift on ``core_clk``, 13 and 14 on
``disp_clk`` and 15 on ``apb_clk``. Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1 at 10 ns on every clock, with the
scan ports timed at 4 ns outside. ``scan_en`` has the same 4 ns against each clock it reaches, and the project's clock
report times it there, since sign-off holds it at 1 in ``shift``. The scan flip-flops have only an inverted output, so a chain inverts where it passes one.
``build/flow/scan_chains.txt`` lists each chain in order with the inversion after each flip-flop. ``test_mode`` may change only
while both resets are low.

Power
-----

The block's supply pins are the M9 straps of VDD and VSS, at a pitch of 10.8 um over the whole core. The SoC grid feeds them
from above. The grid is sized for the block's own static drop to stay within 2% of the supply, with the macros taken at
4 mW for each 256x64 and 2.5 mW for each 256x32. On the routed block of record 015 it measured 0.78% on VDD and 0.77% on VSS, with every M9 strap taken as a source. The SoC's share of
the drop comes on top of the block's.
