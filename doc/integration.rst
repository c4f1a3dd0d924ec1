Integration notes
=================

These notes are for placing Desna-FEX in the SoC. The SoC has two copies, one for each eye, each a separate instance of the
same hardened block.

Block views
-----------

Two databases of the block exist, and each has its own views:

.. list-table::
   :header-rows: 1

   * - Database
     - Built by
     - Views
     - Cells and wires read with
   * - ``desna_fex``, the frozen database
     - ``make signoff`` (the stages up to ``6_final``), ``make views``
     - build/views/desna_fex/
     - the installed ASAP7 kit
   * - ``desna_fex_eco``, the kit-update ECO of the frozen database
     - ``make kit-update``, ``make eco``, ``make eco-views``
     - build/views/desna_fex_eco/
     - the updated kit (build/kit/asap7): no XOR2xp5, XNOR2xp5, HAxp5 or FAx1 in any Vt, no SLVT flop, wire
       capacitance up by 12% on M1 to M3 and 7% on M4 to M7

Each folder holds the GDS, the LEF abstract, a Liberty timing model for each corner (SS, TT, FF), the netlist, the
SPEF, the SDC of each mode and the pin order. Each timing model is written in an OpenROAD session with only its own
corner loaded, because with several loaded the fast model gets the slow corner's clock-to-output and hides hold misses
at the top. The models are written with ideal input drivers, not the SDC's driving cell, so that the SoC's own drivers
apply. The ECO's models come from the updated kit's Liberty and its own extraction with the updated rules.
``make eco-views`` checks that the two LEFs have the same pins and outline and that the two pin-order files are equal.
Use the ECO database's views once the SoC takes the updated kit.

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
4 mW for each 256x64 and 2.5 mW for each 256x32. On the routed block of record 022 (release 1.2) it measured 0.91% on VDD and 0.87% on VSS, with every M9 strap taken
as a source. The SoC's share of
the drop comes on top of the block's.

The sign-off power on the workload is 169.8 mW (record 022). The sign-off command adds each macro's stated figure to
its own Liberty power (2.8 mW each), so the 20 macros count 130.0 mW, and the drop above is judged at that power, more
than the stated 74 mW. The standard cells take 39.8 mW: 11.3 mW in the clock network, 15.3 mW in flip-flops and
13.2 mW in combinational logic. The grid's rail-to-M5 via stacks are two single cuts.

What the ECO changed and what it kept
-------------------------------------

The ECO database is the frozen database re-closed on the updated kit (record 022, release 1.2):

- Kept: the logic (proved equivalent to the frozen synthesized netlist), every pin, the pin order, the outline, the
  20 macros' places and orientations, the 16 scan chains (flushed again on the ECO database) and every register's
  name. No cell of the frozen database was removed, resized or moved.
- Changed: 14 buffers added, 9 on nets within 10% of the slew limit under the higher wire capacitance (five of them
  splitting one net into groups) and 5 for hold at FF; 23 nets routed again.
- No banned cell was in the frozen database, so no cell was swapped.

Timing of the ECO database on the updated kit: setup +39.5 ps (``shift`` +757.2 ps) at SS, hold +9.3 ps at FF,
port-register skew 19.6 ps, clock slew 58.4 ps, static drop 0.92% on VDD, 0.88% on VSS. Its own clock report, on the
updated kit's Liberty and extraction rules, gives ``core_clk`` 77.3 ps of skew at SS (insertion 322.5 to 399.8 ps) and
``scan_en`` in ``shift`` +4,899.4 ps setup at SS and +40.8 ps hold at FF.

Known limits
------------

- The fakeram macros are black boxes with typical-only timing views and stated power (4 mW for each 256x64, 2.5 mW
  for each 256x32), so every timing, power and drop figure that involves them is an estimate.
- ``core_clk`` has 74.1 ps of skew at SS over its 8,868 flops (insertion 317.5 to 391.5 ps), set by the lane flops'
  gated branches, and hold at FF has 9.2 ps of margin in the frozen database (record 022). The ECO database's figures
  are given above.
- ``scan_en`` is held at 1 by case analysis in the sign-off ``shift`` mode, so sign-off does not time the enable tree.
  The project's clock report times it with 4 ns outside against each clock it reaches: +4,897.0 ps setup at SS and
  +22.7 ps hold at FF in the frozen database (record 022).
- The DRC deck ran on 84 of the die's 416 windows at sign-off, and 50,746 markers in 15 rules that stock ASAP7 blocks
  break too were not judged (frozen database, record 022).
- The kit has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
