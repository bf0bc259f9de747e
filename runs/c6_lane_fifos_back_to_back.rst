Lane FIFOs back to back (run C6)
================================

Run C6 takes run C5's RTL and flow to global route with the lane FIFO macros
rearranged, and with legalization at global route given a second, wider
reach. Floorplan, placement, scan and the tree ran at 4 threads, the flow's
pinned count from this run on.

Cause of the west congestion
----------------------------

A scratch global route of C5's placement with five congestion iterations
left 375 units of overflow in 270 g-cells, all of it at x 16 to 26 um and
367 units of it horizontal. That is the east column of lane FIFO macros
(x 19.48 to 25.56 um) and the end of the 8 um channel in front of it. The
macro blocks M1 to M3 and most of M4, so only M6 crosses it horizontally,
and its g-cells hold 7 tracks against 18 to 22 in open rows:

::

    Horizontal capacity:7 usage:11 overflow:4 (19.38, 139.08)
    Horizontal capacity:7 usage:11 overflow:4 (19.38, 103.74)

The west column's 152 signal pins a macro faced the back of the east column
across the 8 um channel, and each lane's logic was split between the channel
(the write side, drawn by the ports) and the rows east of the macros (the
read side). Of 3,385 crossings of an overflowing g-cell, 2,493 were nets
joining pins on both sides of the east column. Cell density was not the
cause: the west region was 44.5% full.

Change
------

The FIFOs stand in two columns back to back, 19 um from the west edge
(``fifo_offset_um``). The west column faces west and holds lanes 1 and 2,
whose ports lie level with the rows; the east column faces east and holds
lanes 0 and 3, whose ports lie above and below them. The rows and the pins'
M4 tracks are unchanged.

Placement blockages in the macro channels up to 10 um wide, the bank
channels among them, were tried as well and dropped. With soft blockages the
global placer diverged (``GPL-0305``, an invalid step length). With hard
ones the register region's overflow stood at 7.95 from the first iteration
and never fell, against 0.98 without them: the placer counts blockage area
against an inclusive region wherever the blockage lies, as it does with a
member macro (run C5). Both were stopped during global placement.

Placement and the tree
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - C5
     - C6
   * - Placed cells
     - 105,277
     - 105,263
   * - Utilization (floorplan check)
     - 55.86%
     - 55.87% (listed miss against 53%)
   * - Wire length after legalization (um)
     - 868,733
     - 832,664
   * - Setup at SS after placement (ps)
     - +27.0
     - +24.7
   * - Slices' share within 10 um of the keep-out
     - 97.0%
     - 97.0%
   * - Scratch route of the placement, no extra iterations: overflow
     - 5,707, 86% in the west
     - 820, 5% in the west
   * - Scratch route of the placement, five iterations
     - 375, all in the west
     - none after two
   * - Setup and hold at SS after the tree (ps)
     - +19.2 and -0.7
     - +6.2 and +11.7
   * - Hold buffers after the tree, utilization
     - 3,833, 57.47%
     - 3,793, 57.44%
   * - Scratch route of the tree database, five iterations
     - 1,082 in 683 g-cells, 90% in the west
     - none after four; 1,266,529 um against 1,369,670

The tree stage took 3,691 s. Its five worst clk_core paths, +6.2 to +22.0 ps,
all make the round trip from the read side of lanes 1 and 2 through the
distributor's grant and back to the lane's pop logic (``buffer_rd_idx`` to
``rd_ptr`` and ``issued``). Lanes 1 and 2 now sit west of the macro pair and
the distributor east of it, so these paths cross the pair twice. At
placement the loss is 2.3 ps.

After the tree, on placement estimates, clk_core's registers see the clock
between 277.3 and 347.4 ps at SS (skew 70.1 ps) and clk_pkt's at 321.6 ps on
the mean; hold buffers take 2.44% of cell area (``cts_clocks.rpt``,
``cts_hold_buffers.rpt``).

Global route
------------

The stage took 1,886 s against more than 110 minutes for C5's, which did
not finish. Global routing itself cleared its overflow in three extra
iterations and 1 min 36 s:

::

    [INFO GRT-0018] Total wirelength: 1266845 um
    [INFO GRT-0303] Global routing runtime = 00:01:36
    worst slack max -37.02
    worst slack min -7.83
    endpoints failing max before repair: 11
    endpoints failing min before repair: 91

.. list-table:: Global route
   :header-rows: 1

   * - Figure
     - C5
     - C6
   * - Extra congestion iterations
     - 30
     - 3
   * - Wire length (um)
     - 1,437,534
     - 1,266,845
   * - Setup and hold at SS before repair (ps)
     - -87.4 and -146.0
     - -37.0 and -7.8
   * - Slew violations for electrical repair
     - 1,218
     - 768 (365 cells resized, 993 buffers)
   * - Endpoints within the hold margin
     - 402, stopped at -126.8 ps
     - 350, all mended by 582 hold buffers
   * - Setup and hold after repair, SS (ps)
     - not reached
     - +11.1 and +17.0
   * - Setup and hold after repair, FF (ps)
     - not reached
     - +459.7 and +8.5

The legalization after hold repair failed once, on five page-store cells,
two of them bank address flops, and one hold buffer (``DPL-0036``). The
second, wider try placed every cell, the farthest 41.0 um from where repair
had put it. The cells that were moved that far were not listed, so the
bank channels remain the likely place.

The placement, coloured by unit, is in ``runs/place.png``
(``scripts/layout_picture.py``). The lane FIFO pair stands at mid-height on
the west edge with the lane logic round it. A cluster of slice cells still
stands in the north-east corner beside the network-processor logic, where run
C5 had one slice's 384 page-record flops; its members were not listed again.

Detailed route
--------------

The detailed route started on C6's global-route database at 8 threads. Its
first pass took 64 minutes and left 31,497 markers, against 28,573 for C2's.
The second pass had reached 70% with 17,491 markers after 1 h 55 min when
the machine stopped, and the database went with the build folder. C6 was not
routed again, because the tree stage changed next (run T2), and run C7
carries the same placement through the new tree.
