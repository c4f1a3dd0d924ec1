Desna-FEX specification
=======================

Desna-FEX is the frame extrapolator of the headset display SoC. For each display frame it builds an image half a frame
past the latest render (the current frame) from that frame, the render before it (the previous frame) and a motion field
of one vector per 8x8 block. It repairs the motion field, samples both frames along the repaired vectors with bilinear
filters and blends the two samples by how well the vectors agree. The SoC has two copies, one for each eye.

The block is one flat ASAP7 design, ``desna_fex``, at a 1.0 GHz core clock, with 20 fakeram macros and about 62,000 placed
instances. The first plan said about 50,000. In the signed-off run of record 015, synthesis gives 52,197 cells and the layout
holds 61,107, so the planned size is the measured one. ``LANES`` sets the size, and 2 is the only value in the accepted range of
1 to 2 that meets 1.6 pixels per cycle, because each lane adds 0.8. What is seen at the ports and registers is given in the
interface document. This document gives the function
bit-exactly, the architecture and the floorplan and clocking.

Function
--------

The reference model ``model/fex_model.py`` implements this section, and the testbench compares the RTL with it pixel for
pixel. Integer division rounds down (towards minus infinity) and ``>>`` is an arithmetic shift.

Projection target
~~~~~~~~~~~~~~~~~

The synthetic frame lies half a frame after the current one, so a block moves by v / 2 to reach it. A block at block
coordinates (bx, by) with vector (vx, vy) in quarter pixels lands on the block

- ``tx = bx + ((vx + 32) >> 6)``
- ``ty = by + ((vy + 32) >> 6)``

that holds the centre of the moved block (v / 2 is ``v / 8`` pixels, a block is 32 quarter pixels, and the 32 rounds to
the nearest block).

Fix-up
~~~~~~

The fix-up works on one tile at a time: eight block columns of one strip and the tile's ``T_k`` block rows, ``r0`` to
``r1 - 1``. Its sources are the tile's motion words and the words of up to two block rows above and below it, as the motion
stream carries them. Every tile entry starts as a hole. Three passes follow.

1. Projection. Sources are taken in stream order (block row, then block column). A source whose target lies inside the tile
   (``0 <= tx < 8`` and ``r0 <= ty < r1``) writes its vector and depth into the target when the target is a hole or holds a
   larger depth. Equal depths keep the earlier source. A source whose target lies outside the tile is dropped.
2. Horizontal fill. Each entry that is still a hole looks at its left and right neighbours in the same block row, as pass 1
   left them. It takes the vector and depth of the one with the smaller depth among those that are not holes, the left one
   on a tie. With no such neighbour it stays a hole.
3. Vertical fill and agreement. Each entry looks at its upper and lower neighbours inside the tile, as pass 2 left them. A
   hole takes the neighbour with the smaller depth among those that are not holes, the upper one on a tie. With no such
   neighbour it becomes vector (0, 0) with depth 1023. Every entry then gets a 2-bit agreement code:

   - 0 if the entry was a hole after pass 2 (a neighbour filled only in this pass also counts as a hole)
   - otherwise, with ``d`` the largest of ``|vx - vx_n| + |vy - vy_n|`` over the neighbours n of this pass that are not
     holes: 1 if there is no such neighbour, 3 if ``d <= 4``, 2 if ``d <= 16``, 1 if ``d <= 64`` and 0 otherwise

The repaired word is ``vx`` in bits 9:0, ``vy`` in 19:10, ``depth`` in 29:20 and the agreement code in 31:30.

Sample positions
~~~~~~~~~~~~~~~~

Output pixel (x, y) of a strip, with x the strip column, takes the repaired word of block (x / 8, y / 8). Positions are in
eighths of a pixel:

- current frame, at x - v / 2: ``X = 8 x - vx`` and ``Y = 8 y - vy``
- previous frame, at x - 3 v / 2: ``X = 8 x - 3 vx`` and ``Y = 8 y - 3 vy``

Each position is then clamped, and split into a footprint origin and a fraction from 0 to 8:

- columns: ``Xc = min(max(X, 0), 504)``, ``xi = min(Xc >> 3, 62)``, ``fx = Xc - 8 xi``
- rows: with ``lo = max(0, y - 14)`` and ``hi = min(H - 1, y + 13)``, ``Yc = min(max(Y, 8 lo), 8 hi)``,
  ``yi = min(Yc >> 3, hi - 1)``, ``fy = Yc - 8 yi``

The footprint is the four pixels A = (xi, yi), B = (xi + 1, yi), C = (xi, yi + 1) and D = (xi + 1, yi + 1) of that frame, in
the same strip. Columns are therefore held to the strip and rows to the frame and to a window of 28 rows around the output
row. Motion is reproduced without clamping while both footprints lie inside those limits. Away from the frame's top and
bottom edges, the previous frame allows vertical motion from 8.5 pixels upwards (``vy >= -34``) to 9.25 pixels downwards
(``vy <= 37``). Horizontal motion is reproduced while ``x - 3 vx / 8`` stays inside the strip.

Filter and blend
~~~~~~~~~~~~~~~~

For each channel c of the footprint, with A to D the channel values:

- ``h0 = A (8 - fx) + B fx``
- ``h1 = C (8 - fx) + D fx``
- ``sample = (h0 (8 - fy) + h1 fy + 32) >> 6``

The blend takes the current sample ``s_cur`` and the previous sample ``s_prev`` of each channel, with a weight ``w`` of 4,
5, 6 or 8 for agreement code 3, 2, 1 or 0:

- ``out = (w s_cur + (8 - w) s_prev + 4) >> 3``

Vectors that agree with their neighbours blend both frames equally. Where they disagree, as at the edge of a moving object,
the current frame, nearer in time, takes more weight.

Architecture
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - APB register file
     - ``fex_apb_regs``
     - ``apb_clk``; the frame count and latency gated
     - registers, the APB half of the crossings, interrupt
   * - Frame control
     - ``fex_frame_ctrl``
     - ``core_clk``
     - the core half of the crossings, frame size copy, tile geometry, unit clock enables
   * - Motion loader
     - ``fex_motion_loader``
     - ``core_clk``, gated
     - ``mv_*`` beats into the raw motion buffers
   * - Fix-up
     - ``fex_fixup``
     - ``core_clk``, gated
     - the four motion macros and the three passes
   * - Strip loader
     - ``fex_strip_loader``
     - ``core_clk``, gated
     - ``row_*`` beats into the strip banks of both lanes, in the write slot
   * - Gather front end
     - ``fex_gather``
     - ``core_clk``, gated
     - pair sequencer, issue test, vector read, sample positions and clamps for both lanes
   * - Gather lane (x2)
     - ``fex_lane``
     - ``core_clk``, one gate each
     - eight strip banks, footprint assembly, two bilinear filters, blend
   * - Output
     - ``fex_output``
     - ``core_clk``, gated
     - credit FIFO, ``pix_*``, latency measurement, frame end
   * - Crossing bus
     - ``fex_xbus``
     - ``disp_clk``
     - two 512-bit register stages

Wrappers hold every kit cell and macro: ``fex_sram_256x64`` (fakeram_256x64), ``fex_sram_256x32`` (fakeram7_256x32),
``fex_clock_gate`` (ICGx1), ``fex_sync`` (two-flop synchroniser) and ``fex_reset_sync``. The top parameter ``LANES`` is 2.
Only that value is built. With ``LANES`` = 1 the block would give 0.8 pixels per cycle.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
   * - raw motion, ping-pong
     - fakeram7_256x32
     - 2
     - motion word of section Function
   * - repaired motion, ping-pong
     - fakeram7_256x32
     - 2
     - repaired word
   * - strip banks, 2 lanes x 2 frames x 4 banks
     - fakeram_256x64
     - 16
     - two pixels of one row and one column parity

A tile has at most 28 block rows, plus up to 4 source rows around it, so a raw buffer holds at most 32 x 8 = 256 words.
The raw word of block row r and column c of tile k is at address ``8 (r - (k T - 2)) + c``, and the repaired word at
``8 (r - k T) + c``. The motion loader fills one raw buffer while the fix-up reads the other, and the fix-up fills one
repaired buffer while the gather reads the other.

Each lane holds, for each frame, a ring of 32 source rows of the strip in four banks, one for each (row parity, column
parity). Row pairs are counted over the whole frame: row y of strip s belongs to pair ``g = (s H + y) / 2``, which lives in
ring slot ``g mod 16``. A bank word holds the two pixels of one row with the same column parity cp at columns ``4 w + cp``
and ``4 w + 2 + cp``, at address ``16 (g mod 16) + w``. Any 2x2 footprint reads each bank of a frame exactly once. Both
lanes hold the same rows, because each lane needs its own read port.

The macros have a typical view only (218 ps clock to output, 50 ps setup and hold), so every macro input and output is
registered next to its pins with no logic between.

Bank schedule
~~~~~~~~~~~~~

Bank cycles run in a fixed frame of five. Four are read cycles and the fifth is the write slot. In the write slot the strip
loader writes one word into each of the 16 banks, which is four pixels of two rows (one pair) of both frames. An output pair
needs one word from each bank of its lane, and a row pair of 64 columns and two frames takes 16 write slots, so writes and
reads balance exactly at four pairs per five cycles, that is 1.6 pixels per cycle. The loader needs two row beats per
write slot, or 0.4 beats per cycle.

The gather issues a pair in a cycle only when:

- the bank read of the pair, ``READ_OFFSET`` = 5 cycles after issue, falls in a read cycle
- the repaired tile of the pair is ready
- every source row that the pair may read is resident: row ``min(H - 1, y + 13)`` of its strip has been written, and for
  the frame's first pair also row ``min(H - 1, 15)``
- the output FIFO has a credit for it

After issue the pipeline never stalls, so every bank read happens exactly ``READ_OFFSET`` cycles after its vector read.

Ring refill
~~~~~~~~~~~

A pair at output row y may read rows ``y - 14`` to ``y + 13``, 28 of the ring's 32. The strip loader writes row pair g into
slot ``g mod 16`` only when the pair overwritten there, ``g - 16``, can no longer be read: the oldest pair in the gather that
has not yet passed its bank read (or the next pair to issue, if none) has an output row with a frame-wide index
``s H + y`` of at least ``2 g - 16``. A row pair takes 16 write slots, 80 cycles or two output rows. The loader may start pair
g when the gather reaches row ``2 g - 16`` and the gather needs it from row ``2 g - 12`` (for row ``2 g + 1 = y + 13``), which
leaves two output rows of slack. At the start of a frame the loader runs ahead to pair 8 and then waits for the gather. If
the gather started as soon as row 13 was in, pair 7 would arrive 80 cycles after the start but be needed by row 1 after 40,
so the frame's first pair also waits for row 15. The same count runs across strips, so in the last rows of a strip the loader writes the next
strip's top rows into the slots that retire, and the next strip starts without a gap.

A window of 30 rows would not do. Row ``y + 17`` could then be written only from the slot of row ``y - 15``, which frees five
cycles into output row ``y + 1``, while row ``y + 3`` needs it 75 cycles later, and the pair takes 80. The gather would lose
five cycles every two rows.

The loader buffers two beats for each frame and row parity (eight beats of 256 bits), so it has a column group in hand while
the next arrives.

Tiles
~~~~~

Tile ``k`` of strip ``s`` is read by the gather for ``8 T_k`` output rows of 40 cycles each, that is ``320 T_k`` cycles. Loading
its motion takes ``8 (T_k + 4)`` cycles (two cycles per beat), projection two cycles per source, and each fill pass two cycles
per entry, so the fix-up needs at most ``56 T_k + 130`` cycles, well inside the gather's time. Tiles of near-equal height keep
it so for the last tile of a strip. A frame height of 2,064 cut into 256-row tiles would have left a last tile of two block
rows, read in 640 cycles.

Pixel pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from E0, at which the repaired motion macro captures the vector address. The address register next to the
macro is loaded at issue, one edge before.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - E-1
     - vector address, next to the repaired motion macro (issue)
   * - E1
     - vector word, next to the macro
   * - E2
     - positions ``X`` and ``Y`` of both frames, both lanes, and the blend weight
   * - E3
     - clamped origin, fraction, ring slot and parity of both rows
   * - E4
     - bank word addresses, next to the strip macros
   * - E6
     - bank words, next to the macros
   * - E7
     - footprint assembly (pixel in word, parity permutation)
   * - E8, E9
     - horizontal and vertical interpolation
   * - E10, E11
     - blend products and rounded sum
   * - E12
     - lane result at the output unit
   * - E13
     - output register driving ``pix_data``

Issue to the output register takes 14 edges against the bound of 18. The four spare stages are held for timing fixes after
E6. A stage added before E4 moves the bank read, so ``READ_OFFSET`` moves with it. The output FIFO has 16 entries, more than
the pipeline holds, so a pair issued with a credit always finds room.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Edge
     - Domain
   * - ``core_clk``
     - 1.000 ns
     - north, centre
     - every unit but the two below
   * - ``disp_clk``
     - 1.000 ns
     - west, in the bus band
     - the crossing bus alone
   * - ``apb_clk``
     - 10.000 ns
     - south, centre
     - APB register file and the APB half of the crossings

The three clocks are asynchronous. ``disp_clk`` shares no path with the other two. Between ``apb_clk`` and ``core_clk`` there
are four crossings:

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - Scheme
   * - start command
     - APB
     - toggle, two-flop synchroniser and edge detector
   * - frame size
     - APB
     - qualified by the start command, held still while ``BUSY``
   * - frame done
     - core
     - toggle, synchroniser and edge detector
   * - core busy
     - core
     - level, two-flop synchroniser
   * - latency maximum
     - core
     - qualified by the frame done event, held still until the next start

Both halves of every crossing are reset by either reset, each synchronised into its own half's domain. A toggle pair that only
one side cleared would decode a command or a done event that never happened. Each internal reset asserts and releases on its
own clock through a plain two-flop synchroniser, so the two flops of an edge detector always leave or enter reset together and
the detector is masked while its half is in reset. Synchronisers and edge detectors run on ungated clocks. Every crossing gets
``set_max_delay -ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``. No clock groups are used.

All registers use synchronous reset from their domain's internal reset. Datapath registers whose contents are qualified by a
valid bit have no reset. Each unit's clock gate is held open while the unit's reset is asserted, so the reset acts in every
unit. The internal reset also forces ``row_ready``, ``mv_ready`` and ``pix_valid`` low at the port.

Two modes are timed and signed off: ``func``, and ``shift`` (scan shift with ``scan_en`` = 1 and ``test_mode`` = 1, all three
clocks at 10 ns). In ``shift`` every clock gate is open through its test enable and chains never mix clocks. The flow's own SDC
leaves ``scan_en`` free, so that shift paths get hold repair, and sign-off holds it by case analysis in each mode. The enable
itself changes with 4 ns outside in the 10 ns shift cycle, like every scan port. Sign-off can't time it in ``shift``, because
its crossing check bounds every path between ``core_clk`` and ``apb_clk`` at 1 ns, so the project's clock report times it on
the extracted layout against each clock it reaches.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``row_*``
     - ``core_clk``
     - 550 ps
   * - ``mv_*``
     - ``core_clk``
     - 500 ps
   * - ``pix_*``
     - ``core_clk``
     - 400 ps
   * - ``xbus_*``
     - ``disp_clk``
     - 450 ps
   * - ``apb_*``
     - ``apb_clk``
     - 4 ns
   * - ``scan_*``, ``test_mode``
     - each chain's clock in ``shift``
     - 4 ns

Budgets hold in both directions, so a ready signal has the budget of its data. Every streaming port is registered inside
the block with no logic before the register or after it, beyond the reset gating of ready and valid outputs, the load
enable that ``pix_ready`` gives the output register, and the transfer term that ``row_valid`` and ``mv_valid`` give the
registered ready of their stream. APB is the exception. With no wait states, the address and write data
are decoded before the registers, and ``apb_pslverr`` is judged in the access phase. At 100 MHz the 4 ns budgets leave
2 ns for that path. Port registers are clocked
from ungated branches, so they stay within the sign-off window around their clock's mean arrival.

Scan and clock gating
---------------------

Every flip-flop becomes an SDFH scan flip-flop, stitched by location after global placement. There are 16 chains: 13 on
``core_clk``, 2 on ``disp_clk`` and 1 on ``apb_clk``, each no longer than 1,000 flip-flops and none ending on a
synchroniser's first stage. Each unit has its own ICG, enabled while the unit has work (a frame runs, or its pipeline or
buffer is not empty), held open by its reset and opened by ``scan_en``.

Floorplan
---------

The floorplan follows the data flow. The strip banks of each frame sit in one macro row, the current frame's in the north
row and the previous frame's in the south row, so each lane's two bilinear filters lie next to the banks they read. The
motion macros sit in the middle of the rows, above and below the hub units that use them.

Size
~~~~

The first synthesis gave 52,247 cells with 7,011 um2 of standard cells and 12,640 um2 of macros. At the starting
utilization of 52% the core needs 37,790 um2. At 1.6:1 and in whole steps of 2.16 um (eight rows and 45 M4 tracks), this
gives a core of 247.97 x 153.36 um (51.7%) inside a die of 252.29 x 157.68 um. The core lies one step inside the die, so the
rails on the core edges keep their vias to the straps and a macro flush with a core edge has its pins on the M4 tracks.

Macro rows
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
   * - north
     - lane 0 current banks 0 to 3, raw motion 0 and 1, lane 1 current banks 0 to 3
   * - south
     - lane 0 previous banks 0 to 3, repaired motion 0 and 1, lane 1 previous banks 0 to 3

Each row lies flush with its core edge. Macro pins are all on the west edge (M4), so the macros go in pairs, the western
one mirrored (MY), with both pin edges facing one channel. Pairs abut back to back. A row holds 150.5 um of macros in five
pairs, and the remaining 97.5 um gives five channels of 19.5 um. A channel holds the macro-side registers of its two
macros and room for the hold buffers at their inputs (about five for each of the 138 inputs of a bank pair).

The middle band is 69.4 um tall. Each lane's logic lies under its outer bank pairs, and the centre column, under the motion
macros and the inner bank pairs, holds the loaders, fix-up and gather front end, with the output unit and the APB file at
its south end.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - north
     - ``core_clk`` (centre), ``core_rst_n``, ``row_*``, ``mv_*``
     - M5, M7
   * - south
     - ``apb_clk`` (centre), ``apb_*``, ``pix_*``, ``scan_*``, ``test_mode``
     - M5, M7
   * - west
     - ``disp_clk``, ``xbus_in``
     - M4, M6
   * - east
     - ``xbus_out``
     - M4, M6

North and south pins lie over the macro rows, on tracks that the M5 and M7 straps leave free. Those layers pass over the
macros' M1 to M4 obstructions.

Crossing bus
~~~~~~~~~~~~

The bus runs straight from west to east through the middle band on M4 and M6, with bit i at the same height on both edges,
and takes about 49 um of the band's height. Stage one is held in a fence 8 um wide at a quarter of the core width and stage
two in one at three quarters. The outer segments are each about 62 um long and have the 550 ps left of the 1 ns period after
the 450 ps budget. The middle segment, about 124 um, has the whole period.

Power grid
~~~~~~~~~~

M1 and M2 rails follow the rows. Straps run on M5 and M6 at 5.4 um and on M7, M8 and M9 at 10.8 um, and the M9 straps
are the block's supply pins. The rails reach each M5 strap through two single-cut via stacks 54 nm apart. A multi-cut
array there lands on a wide M3 shape, which the kit's rule that a V2 cut be exactly as wide as its M3 forbids. M5 straps at 2.7 um over each macro join its M4 supply bars to the core grid. The grid is sized
for about 170 mW in 0.038 mm2 against the 2% static drop limit, with each 256x64 macro at 4 mW and each 256x32 at 2.5 mW
(74 mW of macros).

Signals route on M1 to M7. M8 and M9 carry power only.
