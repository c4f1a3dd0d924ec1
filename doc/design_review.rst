Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and
recomputing its budgets. A second review of the plan added four cases (R1 to R4). Each fault below was shown by a failing
case. The table gives the fix and the test or run that covers it. Covering tests are runs of the top-level testbench
(``test=NAME``), the four-state reset simulation, or flow runs recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 30-row window cannot stay resident. A row pair takes 80 cycles to write, but the slot it needs frees only 75
       cycles before the row is read, so the gather loses 5 cycles every two rows.
     - serious
     - 28-row read window, 14 above and 13 below the output row (specification, Ring refill).
     - ``test=workload`` (pixels per cycle over three strips); an assertion in the strip loader that a bank write comes only
       in the write slot, and one in the lane that it never meets a read
   * - 2
     - Footprints clamped only to the window read rows beyond the frame's bottom (the next strip's rows) or never-written
       slots above row 0.
     - serious
     - Clamp to the frame first, then to the window. A pair waits only for rows inside the frame.
     - ``test=edges`` (vectors out of the frame at all four edges, checked against the model); four-state reset simulation
   * - 3
     - A steady pan of +8 pixels puts previous-frame samples near a strip's left edge into the neighbouring strip.
     - serious
     - None to the architecture, since the 64-column window and the refill rate are fixed. The clamp and the motion that is
       reproduced exactly are specified, and the model clamps alike.
     - ``test=edges`` (pan across a strip edge)
   * - 4
     - After a reset of one side, a toggle handshake decodes a start or done event that never happened.
     - serious
     - Both halves of every crossing are reset by either reset, each synchronised into its own domain.
     - ``test=reset_cdc``, ``test=core_reset``, ``test=apb_reset``
   * - 5
     - A closed clock gate blocks synchronous reset, and idle units never see a start.
     - serious
     - Each gate is held open while its unit's reset is asserted; synchronisers and edge detectors run on ungated clocks.
     - four-state reset simulation; ``test=both_resets``
   * - 6
     - Ready outputs accepted beats while the logic behind them was in reset.
     - serious
     - Every internal reset forces ``row_ready``, ``mv_ready`` and ``pix_valid`` low at the port. Case R1 changed the reset
       synchroniser to assert on the clock, so the interface defines when the core is in reset, and a beat taken before
       that is discarded.
     - ``test=core_reset`` (bench assertion that no transfer completes while the core is in reset)
   * - 7
     - The ECO cannot rebuild the banned adders under a frozen logic check.
     - serious
     - The frozen design is closed on the installed kit. The ECO keeps pins, pin order and outline, and equivalence with the
       frozen netlist is proved.
     - ECO sign-off of ``desna_fex_eco`` (records 016 and 017): logic proved equal to the frozen netlist, and pins, pin
       order, outline and macros unchanged
   * - 8
     - A centre column only as wide as the motion macro pair cannot hold the hub units.
     - serious
     - Centre column about 90 um wide, lane logic under the outer bank pairs, resized from synthesis.
     - first placement run and the floorplan check in CI
   * - 9
     - A 16-row last tile (H = 2,064) starves the fix-up.
     - minor
     - Tiles of near-equal height, ``N = ceil(HB / 28)`` and ``T = ceil(HB / N)``.
     - ``test=workload`` (H = 232, tiles of 15 and 14 block rows); ``test=tile_edge`` (tiles of 20, 20 and 18)
   * - 10
     - The write schedule has no slack, and one beat buffer per frame and parity cannot refill in time.
     - minor
     - Two beats buffered per frame and row parity; the source order and the allowed gaps are specified.
     - ``test=workload`` with source gaps of one cycle; ``test=stalls``
   * - 11
     - A stage added before the banks moves reads into the write slot.
     - minor
     - The issue test checks the slot at the bank-read cycle, with the offset as one parameter.
     - ``test=workload`` (any bank read in a write slot corrupts pixels)
   * - 12
     - The latency count was one short.
     - minor
     - 14 edges from the vector address register to the output register.
     - ``LATENCY_MAX`` read in every run that completes a frame
   * - 13
     - The size estimate was low (macro-side registers, beat buffers, hold buffers).
     - minor
     - About 50,000 placed instances expected; the first synthesis decides.
     - first synthesis and placement runs in runs/
   * - 14
     - With ``scan_en`` held at 1 the flow repaired no shift hold behind the clock gates.
     - minor
     - The flow's SDC leaves ``scan_en`` free.
     - sign-off hold in mode ``shift`` at FF (record 010, +4.4 ps worst over both modes)
   * - 15
     - Gated port registers would widen the spread around the mean clock arrival.
     - minor
     - Port registers on ungated branches.
     - the clocks check at sign-off and the clock report (record 010: one scan-chain end 0.97 ps over, open)
   * - R1
     - A reset that asserts asynchronously reaches the two flops of an edge detector at different times, so one clears
       and the other does not, and their XOR gives a false done event or start.
     - serious
     - Every internal reset asserts and releases on its own clock through plain synchronisers, and edge detectors are masked
       while their half is in reset. The minimum reset length includes that delay.
     - ``test=reset_cdc``; the crossings check at sign-off
   * - R2
     - A near object in a tile's last block row projects into the next tile and is lost, and the background shows there.
     - serious
     - Each tile also loads up to two block rows above and below it as projection sources, and tiles hold at most 28 block
       rows so the raw buffer still holds 256 words.
     - ``test=tile_edge``
   * - R3
     - A start written during or just after a core-only reset is accepted and lost.
     - serious
     - ``STATUS.READY`` is 0 from the ``apb_clk`` edge after the APB half of the command crossing enters reset until the
       third edge after it leaves reset, and a start then gets ``apb_pslverr`` and changes nothing.
     - ``test=core_reset``
   * - R4
     - An APB-only reset clears the frame size under a running frame.
     - serious
     - The core copies the frame size when it accepts a start, and only ``core_rst_n`` resets the copy. The frame finishes
       after an APB-only reset, and ``BUSY`` stays 1 until it does.
     - ``test=apb_reset``
