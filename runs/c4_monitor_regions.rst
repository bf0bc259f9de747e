Slices round the monitor: placement regions (run C4)
====================================================

Runs P1 to C3 left the register block wrapped round the monitor keep-out, with
the slices above and below it (``runs/place.png``). The requirements put the
monitor over the slices. Run C4 took the flow of commit b16294d, with the
outline fixed at 290.412 x 243.000 um and the frozen RTL, and tried placement
regions, judged at placement against run C3 of the same RTL. The floorplan
check measures the share of cell area within 10 um of the keep-out that
belongs to the slices (at least 75%).

Tries
-----

The global placer honours a region as a hard bound for its members and keeps
every other cell out of it. A region that named its slices' macros as members
counted those macros as fixed area inside it wherever they stood, and was
refused as over 100% full, so macros stay out of the groups.

1. Slices 0 and 1 in the north half of the column between the context macros
   and the banks, 2 and 3 in the south half, and the register block in a 34 um
   strip under its pins. Global placement put the strip at 96% and placement
   repair then added 6,200 buffers; detailed placement failed on 917 cells
   (DPL-0036), most of them register-block flops and repair buffers.
2. The slice regions alone, each a full half of the column. Placement
   completed, but with every other unit barred from the column the page store
   went to the east edge, away from its banks. Global placement needed 1,856
   iterations against 552, and ended at a weighted routing congestion of 1.21
   against 0.97. The layout went on through the tree stage (58 minutes, 2,585
   hold buffers at the new 12 ps margin, against 3,391 at 10 ps in C3, since
   the SRAMs leading by 100 ps). Its global route still had overflow after
   nine extra iterations (C3 needed four) and was stopped after 30 minutes.
3. A register strip of 60 um, a region for the lane FIFO logic and the
   distributor beside the FIFO macros, and no region for the slices. Tried in
   global placement alone (scratch runs ``v1`` and ``v2`` on the same
   floorplan), it kept the slices round the keep-out at 0.98 congestion.
   Without the register strip (``v2``) the register block wrapped the
   keep-out again.

.. list-table:: Placement, frozen RTL
   :header-rows: 1

   * - Figure
     - C3 (no regions)
     - Try 2 (slice halves)
     - Try 3, global placement only (``v1``)
     - Try 3 without the strip (``v2``)
   * - Global placement wire length (um)
     - 708,530
     - 1,217,039
     - 753,493
     - 691,544
   * - Weighted routing congestion
     - 0.97
     - 1.21
     - 0.98
     - 0.99
   * - Slices' share within 10 um of the keep-out
     - 12.8%
     - 94.0%
     - 100.0%
     - 30.4%
   * - Buffers from placement repair
     - 1,487
     - 3,362
     - not run
     - not run
   * - Setup at SS after placement (ps)
     - +27.0
     - +30.1
     - not run
     - not run

Try 3 went into the flow (``flow/floorplan.tcl``) and run C5 takes it with
the new RTL. The placement stage removes the regions after global placement,
so that repair and clock buffers may go anywhere. The floorplan check's bad
input, a copy of try 2's placement with register cells swapped into the
slices' places, fails the share at 0.0%, and C3's placement fails it at 12.8%.
