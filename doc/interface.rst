Desna-FEX interface
===================

Desna-FEX builds one display frame from two rendered frames and a motion field. Software writes the frame size and a start
command over APB. The block then takes source rows on ``row_*`` and motion vectors on ``mv_*`` in a fixed order, and returns
the output frame as pixel pairs on ``pix_*`` in a fixed order. A 512-bit bus of a neighbouring unit passes through on its own
clock. This document gives everything that is visible at the ports and registers. The sample arithmetic is given in the
specification, section Function.

Ports
-----

Every data port is synchronous to the clock in its row. Inputs are sampled on the rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``row_valid``, ``row_ready``
     - in, out
     - 1, 1
     - core
     - north
     - source row handshake
   * - ``row_data``
     - in
     - 256
     - core
     - north
     - eight pixels of one source row
   * - ``mv_valid``, ``mv_ready``
     - in, out
     - 1, 1
     - core
     - north
     - motion handshake
   * - ``mv_data``
     - in
     - 64
     - core
     - north
     - two motion words
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - core
     - south
     - output handshake
   * - ``pix_data``
     - out
     - 64
     - core
     - south
     - one output pixel pair
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - south
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - apb
     - south
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - apb
     - south
     - APB3 response
   * - ``apb_irq``
     - out
     - 1
     - apb
     - south
     - frame-done interrupt, active high, level
   * - ``disp_clk``
     - in
     - 1
     -
     - west
     - display fabric clock, 1.0 GHz
   * - ``xbus_in``
     - in
     - 512
     - disp
     - west
     - crossing bus input
   * - ``xbus_out``
     - out
     - 512
     - disp
     - east
     - crossing bus output, ``xbus_in`` two ``disp_clk`` edges later
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - south
     - scan shift enable, test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift
     - south
     - scan chain ends

The three clocks are asynchronous to each other. Input and output budgets are given in the specification, section Clocks.

Frame geometry
--------------

A frame is ``W`` pixels wide and ``H`` pixels tall, with ``W`` a multiple of 64 from 64 to 2048 and ``H`` a multiple of 8
from 16 to 2048. Pixel (x, y) has x to the right and y downwards.

- The frame is cut into ``S = W / 64`` vertical strips. Strip ``s`` holds frame columns ``64 s`` to ``64 s + 63``, and a
  column inside a strip is called a strip column (0 to 63).
- The motion field holds one vector for each 8x8 block, so it has ``S * 8`` block columns and ``HB = H / 8`` block rows.
- Each strip is cut into ``N = ceil(HB / 28)`` tiles of ``T = ceil(HB / N)`` block rows. Tile ``k`` covers block rows
  ``k T`` to ``min(HB, (k + 1) T) - 1``. Only the last tile may be shorter, and never by more than ``N - 1`` rows.

Pixels and motion words
-----------------------

A pixel is 32 bits with four 8-bit channels: bits 7:0, 15:8, 23:16 and 31:24. Every channel is processed the same way, and
the block gives the channels no meaning.

A motion word is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``vx``
     - horizontal motion, signed two's complement, quarter pixels
   * - 19:10
     - ``vy``
     - vertical motion, signed, quarter pixels, positive downwards
   * - 29:20
     - ``depth``
     - unsigned, a smaller value is nearer the viewer
   * - 31:30
     -
     - ignored

The vector of a block tells how far its content moved from the previous frame to the current frame, so the content at
position p of the current frame was at p - v in the previous frame.

Source rows
-----------

Each ``row_data`` beat carries eight pixels of one row of one frame: ``row_data[32 i + 31 : 32 i]`` is strip column
``8 j + i`` of that row, where ``j`` is the beat's column group. Beats follow this order, with no gaps in the sequence and
no sideband:

- strips ``s = 0`` to ``S - 1``
- row pairs ``q = 0`` to ``H / 2 - 1`` of the strip
- column groups ``j = 0`` to ``7``
- four beats: current frame row ``2 q``, current frame row ``2 q + 1``, previous frame row ``2 q``, previous frame row
  ``2 q + 1``

A frame takes exactly ``16 S H`` row beats. The block writes source rows into its strip buffers at a fixed rate of two beats
every five cycles. A slower source only lowers the output rate (section Throughput).

Motion
------

Each ``mv_data`` beat carries two motion words of one block row: ``mv_data[31:0]`` is block column ``2 m`` of the strip and
``mv_data[63:32]`` is block column ``2 m + 1``, for the beat's index ``m`` (0 to 3) in the row. Beats follow this order:

- strips ``s = 0`` to ``S - 1``
- tiles ``k = 0`` to ``N - 1`` of the strip
- block rows ``r`` from ``max(0, k T - 2)`` to ``min(HB, (k + 1) T + 2) - 1``
- beats ``m = 0`` to ``3``

A tile therefore also carries up to two block rows above it and two below it. They are the neighbouring tiles' rows, sent
again, and they serve only as sources of projection (specification, section Fix-up). Rows outside the frame are not sent.

Output
------

Each ``pix_data`` beat carries two horizontally adjacent output pixels: ``pix_data[31:0]`` is strip column ``2 p`` and
``pix_data[63:32]`` is strip column ``2 p + 1``. Beats follow this order:

- strips ``s = 0`` to ``S - 1``
- rows ``y = 0`` to ``H - 1``
- pairs ``p = 0`` to ``31``

A frame gives exactly ``32 S H`` beats.

Handshakes
----------

All three streams use the same rule: a beat transfers on a rising edge of ``core_clk`` at which both valid and ready are 1.
``pix_valid`` stays 1 and ``pix_data`` holds still until the beat transfers. A source may raise and drop its valid at any
time. ``row_ready`` and ``mv_ready`` may depend on the block's state but never on ``row_valid`` or ``mv_valid``.

- ``row_ready`` and ``mv_ready`` are 0 while no frame runs. They rise once the core has accepted a start, and fall for good
  after the frame's last beat of that stream, so extra beats are never taken. A beat offered early waits.
- The row and motion streams are independent. Their order relative to each other, and to ``pix_*``, is free.
- ``pix_ready`` may be 0 for any number of cycles. The block then fills its output buffer and stops taking source beats,
  and no data is lost.

APB registers
-------------

The APB3 slave answers every access with no wait states, except while the APB logic is in reset, when ``apb_pready`` is 0.
Addresses are byte offsets in ``apb_paddr``. Reserved bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``START`` (write 1 to start a frame, reads 0); bit 1 ``IRQ_EN``
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``; bit 1 ``READY``
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - 0
     - bits 11:0 ``WIDTH`` in pixels; bits 27:16 ``HEIGHT`` in pixels
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 ``DONE``
   * - 0x010
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames completed since the APB reset, wraps at 2^32
   * - 0x014
     - ``LATENCY_MAX``
     - RO
     - 0
     - bits 7:0, longest unstalled latency of the last completed frame, in cycles
   * - 0x018
     - ``ID``
     - RO
     - 0x46455801
     - block identifier

``BUSY`` is 1 from an accepted start until the frame's ``DONE`` is set, and also while the core is still finishing a frame
that was started before an APB reset. ``READY`` is 1 from the third ``apb_clk`` edge after the APB half of the command
crossing leaves reset. ``READY`` and ``BUSY`` are 0 from the ``apb_clk`` edge after the one at which that half enters
reset. ``apb_irq`` is the registered AND of ``IRQ_EN`` and ``DONE``, so it follows them one ``apb_clk`` edge later.
``LATENCY_MAX`` is copied from the core when ``DONE`` is set. Read data is taken at the ``apb_clk`` edge that ends the setup
phase, also when a reset holds the access phase.

An access gets ``apb_pslverr`` = 1 and changes nothing in these cases:

- the offset is above 0x018, or ``apb_paddr[1:0]`` is not 0 (reads then return 0)
- a write to ``STATUS``, ``FRAME_COUNT``, ``LATENCY_MAX`` or ``ID``
- a write to ``CTRL`` with ``START`` = 1 while ``BUSY`` = 1 or ``READY`` = 0, or while ``FRAME_SIZE`` holds a size outside
  the limits of section Frame geometry
- a write to ``FRAME_SIZE`` while ``BUSY`` = 1

A write that gets ``apb_pslverr`` changes no field, so a refused ``CTRL`` write leaves ``IRQ_EN`` as it was.

Where two requests meet:

- A frame completion and a write of 1 to ``IRQ_STATUS.DONE`` in the same ``apb_clk`` cycle leave ``DONE`` at 1.
- A write of ``IRQ_EN`` is accepted at any time, also during a frame.
- The core copies ``WIDTH`` and ``HEIGHT`` when it accepts the start. The frame then runs from that copy.

Frame sequence
--------------

1. Software writes ``FRAME_SIZE``, then ``CTRL`` with ``START`` = 1 (and ``IRQ_EN`` as wanted).
2. The core accepts the start at most 50 ``core_clk`` cycles later and raises ``row_ready`` and ``mv_ready``.
3. The sources send the frame's row and motion beats in the orders above. Output pairs follow on ``pix_*``.
4. When the last pair has transferred, ``row_ready`` and ``mv_ready`` are already 0, ``IRQ_STATUS.DONE`` is set within
   five ``apb_clk`` cycles, ``FRAME_COUNT`` increments, ``LATENCY_MAX`` is updated and ``BUSY`` falls.

Latency
-------

The latency of a pair counts the ``core_clk`` edges from the edge that loads the pair's vector read address to the edge that
loads the pair into the output register that drives ``pix_data``. A pair met no stall when no cycle with ``pix_valid`` = 1
and ``pix_ready`` = 0 lay between those two edges. ``LATENCY_MAX`` is the largest latency over the pairs of the frame that
met no stall. The design gives 14 cycles, against a bound of 18.

Throughput
----------

With ``pix_ready`` held at 1, the block gives four pairs in every five cycles (1.6 pixels per cycle) from the first pair of a
frame to its last, across strip and tile changes, provided that both sources offer each beat no later than two cycles after
the previous beat of the same stream transferred, that is with idle gaps of at most one cycle. The first pair of a frame
leaves once the first 14 source rows and the first repaired tile are in. The first pair leaves at most 700 + 40 ``T``
cycles after the ``START`` write, with ``T`` the height of the first tile in block rows.

Resets
------

Each reset input goes through its own two-flop synchroniser in each clock domain that it resets, so every internal reset
asserts and releases on a rising edge of its own clock. The core is in reset from the second ``core_clk`` edge after
``core_rst_n`` falls until the second ``core_clk`` edge after it rises. The APB logic is in reset likewise on ``apb_clk``
edges after ``apb_rst_n``. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 40 ns
     - two ``apb_clk`` edges must see it, to reset the APB half of the command and done crossings, plus margin
   * - ``apb_rst_n``
     - 40 ns
     - the APB synchroniser and the reset of every APB register, plus margin

A reset shorter than its minimum leaves the block in an undefined state.

While the core is in reset, ``row_ready``, ``mv_ready`` and ``pix_valid`` are 0, so no beat transfers. A beat that
transferred before the core entered reset is discarded. While the APB logic is in reset, ``apb_pready`` is 0.

``core_rst_n`` alone:

- A frame in progress is dropped. No ``DONE``, interrupt or count is given for it, and the sources must start again with a
  new frame.
- The APB registers keep their values. ``BUSY`` falls and ``READY`` is 0 until the APB half of the command crossing has left
  reset and settled, so a start written during or just after the reset gets ``apb_pslverr``.

``apb_rst_n`` alone:

- Every APB register returns to its reset value and ``apb_irq`` falls.
- A frame in progress finishes from its own copy of the frame size. Once ``READY`` reads 1 again, ``BUSY`` reads 1 until the
  frame finishes. Before that, ``BUSY`` may read 0, and a start is refused anyway. The completion then sets ``DONE``,
  increments ``FRAME_COUNT`` and updates ``LATENCY_MAX``. ``apb_irq`` rises only if software has set ``IRQ_EN`` again.
- The core sees no start from the reset itself.
- A start accepted less than 5 ns before ``apb_rst_n`` falls, or later, may be dropped by the reset, and then gives no frame
  and no ``DONE``.

A reset that meets a frame's completion may or may not report it, because the done event crosses through a synchroniser.
This holds when ``core_rst_n`` falls within 40 ns after the frame's last pair transferred, and when ``apb_rst_n`` falls
within 5 ns of it. Outside those windows the outcome is as above.

A start write whose access ends at the ``apb_clk`` edge at which the APB half of the command crossing enters reset is
accepted and then dropped by the reset. Any later start write is refused until ``READY`` is 1 again.

Both resets together return the whole block to idle, as after power-up. ``test_mode`` may change only while both resets are
asserted. With ``test_mode`` = 1 each internal reset follows its reset pin directly, without the synchronisers.

The crossing bus has no reset and keeps passing data through any reset.

Crossing bus
------------

``xbus_out`` equals ``xbus_in`` delayed by exactly two rising edges of ``disp_clk``. The bus shares no logic with the rest
of the block.

Scan
----

With ``test_mode`` = 1 and ``scan_en`` = 1, every flip-flop of the block is on one of 16 scan chains from ``scan_in[i]`` to
``scan_out[i]``, and every clock gate is open. Chains 0 to 12 are clocked by ``core_clk``, 13 and 14 by ``disp_clk`` and
15 by ``apb_clk``, each at 10 ns in shift. A chain inverts the data along its length where the flip-flops give only an
inverted output, so a test pattern must allow for the inversion count that the scan definition of the netlist lists.
