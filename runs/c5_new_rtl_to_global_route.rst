New RTL through the tree and global route (run C5)
==================================================

Run C5 is the first layout of the RTL frozen at commit 2edba5c (members with
CRC-32), with the flow of commit ed8893d: the fixed outline, the placement
regions of run C4's third try, the settings by stage, and the hold margins and
SRAM lead that run M1 and run C3 called for. It ran in the main build at 8
threads.

Synthesis and placement
-----------------------

Synthesis gives 102,997 cells and 13,153.4 um2 against 94,194 and 12,045.6
um2 for the frozen RTL (run X1), and 17,491 flops against 15,939. The slices
grew by 1,028 um2 and 1,490 flops, the member page records. The page store
grew by 64 flops.

Two placements of this RTL went before the one that stands:

- With the west region starting east of the FIFO macros, the lane FIFO logic
  and the distributor spilled into the keep-out's west flank, and the slices
  held 68.2% of the ring.
- With the west region from the core edge, they held 50.8%. Writing the
  database after each step showed the cause already after global placement:
  the scan-flop replacement creates each flop anew, and the new flop had left
  its region, so that only the combinational cells were held.
  ``flow/scan_replace.tcl`` now puts the new flop into its predecessor's
  group. Global placement then kept the ring to the slices alone, and after
  repair and legalization they held 97.0% of it.

.. list-table:: Placement
   :header-rows: 1

   * - Figure
     - C3 (frozen RTL, no regions)
     - C5
   * - Placed cells
     - 96,079
     - 105,277
   * - Utilization
     - 53.87%
     - 55.86% (listed miss against 53%)
   * - Global placement wire length (um)
     - 708,530
     - 797,104
   * - Wire length after legalization (um)
     - 732,957
     - 868,733
   * - Buffers from placement repair
     - 1,487
     - 1,868
   * - Setup at SS (ps)
     - +27.0
     - +27.0
   * - Slices' share within 10 um of the keep-out
     - 12.8%
     - 97.0%

The placement is in ``runs/place.png``. The 384 page-record flops of one slice
stand at the north-east corner, far from their slice; their paths met setup
at placement, and they are left as they are for now.
