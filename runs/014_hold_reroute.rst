Hold reroute: a whole-design route, and DRT-1231 again
======================================================

``make signoff`` ran on a clean clone of commit 9e8df64 with an empty build folder, on eight threads. That commit holds
the RTL and flow of record 013 and the DRT-1231 release in every routing stage on a routed database (hold reroute,
the flow's ECO stage, the kit-update ECO route).

The run was stopped by hand in the hold reroute (stage 5_3), so it gave no sign-off verdict. Its stage figures:

- Synthesis 78 s, floorplan 59 s, placement 318 s, clock tree 454 s.
- Global route: the same layer table as record 013, with no overflow.
- Detailed route: 36 min 20 s, 0 violations, peak 24.3 GB.
- On the extracted route, at the start of stage 5_3: setup +30.1 ps at SS, hold +7.9 ps at FF.

What the hold reroute did
-------------------------

The stage repaired 4 slew misses with 4 buffers and 1 resize, and 10 hold misses with 10 buffers. The detailed
placement then legalised all 60,098 cells, for 26.3 um of total displacement. The router's passes over the repaired
database went:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
   * - 0
     - 22,946
   * - 1
     - 1,768
   * - 2
     - stopped on DRT-1231

The same two pins as in record 013 stopped it::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.e7_top_slope\[1\]\[3\]_reg/D does not have access point
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.e8_bottom\[0\]\[20\]_reg/D does not have access point
    [WARNING FLW-0072] Route attempt 1 stopped on DRT-1231, 2 nets released

The release worked as written: it found both nets, removed their wires and started the route again. But the first pass
had left 22,946 violations, about as many as the first pass of the route from the guides (15,780 in stage 5_2). The
stage was therefore drawing the whole design again, and removing two nets' wires leaves that route as it was.
Record 011's logs show the same for its hold reroute: 23,281 violations after the first pass, and 44 minutes of
routing. Its ECO stage (5_4) left 472 after the first pass. That stage locks every cell that kept its place and
master around the detailed placement, and it removes the wires of every net whose pins changed or whose cells moved.
The hold reroute did neither.

The run was stopped in its second attempt, and the hold reroute now does both, with the ECO stage's procedures moved
to the flow's setup script (commit 342f227).

The new stage on this run's routed database
-------------------------------------------

The new stage then ran on this run's 5_2 database, in the same build folder. This was a trial, not part of a clean run:

- The same 4 slew repairs and 10 hold buffers went in, for 26.1 um of displacement.
- 29 nets were stripped of their wires and routed again.
- The first pass left 235 violations, against 22,946 before.
- The third pass then stopped on DRT-1231 at a different pin, ``u_gather.column_base[7]_reg/SI``, a scan input. The
  release removed that net's wires and started again.

The trial was stopped during that second attempt, because the clean run of the next record had reached its own
detailed route, and the two routes together need more than the machine's 47 GB. So whether a second attempt gets past
the stop is not known from this trial. The next clean run answers it.

Each pass walks the whole die even when only a few nets are open: about 10 minutes a pass on eight threads here, as
the sign-off command's closing notes say of an ECO route ("about 2 minutes per 10,000 cells, however small the
change").
