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

The placement was in ``runs/place.png`` until run C6 replaced it. The 384 page-record flops of one slice
stand at the north-east corner, far from their slice; their paths met setup
at placement, and they are left as they are for now.

Clock tree and repair
---------------------

The tree stage took 3,352 s. After it, setup is +19.2 ps at SS and hold
-0.7 ps at its worst on placement estimates, with 3,833 hold buffers (2.46% of
cell area; C3 had 3,391 at a 10 ps margin). Utilization is 57.47%.

The own clock check on the tree stage's database, with placement estimates
and clock wires on M5 (``check_clocks.py --spef placement``):

.. list-table:: Clocks after the tree (ps)
   :header-rows: 1

   * - Figure
     - C3
     - C5
     - Limit
   * - clk_core latest register at SS
     - 365.3
     - 344.8
     - 350
   * - clk_core register skew at SS
     - 81.6
     - 62.0
     - 80
   * - clk_pkt mean less clk_core mean, SS / TT / FF
     - not read
     - 4.0 / 13.5 / 18.4
     - 40
   * - Least SRAM lead over its driving registers, SS / TT / FF
     - 5.4 / -8.8 / -16.9
     - 10.7 / -27.4 / -48.2
     - 0

The clk_core root buffer and the clk_reg pads hold the insertion delay and
the skew within their limits on estimates. The larger SRAM lead did not
work: the tap search reaches no net early enough near several SRAMs, and
picks a later one. Slice 0's line context SRAM was tapped 81 ps after its
target at SS (``cts_taps.rpt``), and ten SRAMs are clocked after their
driving registers at FF, against six in C3. The tap needs a source early
enough within reach, for example a branch of its own from the clock root,
before the lead can hold at FF.

Global route
------------

Global routing ended with no overflow, but only after 30 extra iterations
against C3's four, in 24 minutes:

::

    [INFO GRT-0018] Total wirelength: 1437534 um
    [INFO GRT-0303] Global routing runtime = 00:24:05
    worst slack max -87.44
    worst slack min -146.00
    tns max -234.98

C3's global route had 1,122,420 um, so the wire grew by 28% for 9.6% more
cells. A scratch global route of the same database with five congestion
iterations and congestion allowed left 1,082 units of overflow in 683
g-cells, and 90% of it lay at x < 40 um, y from 60 to 180 um: the lane FIFO
macros and the west region, into which the floorplan now packs the lane FIFO
logic and the distributor. Before the regions that logic spread east into
the middle band. The region needs more room, or the distributor a place of
its own further east, outside the ring round the keep-out.

Before repair, 8 endpoints fail setup and 50 fail hold. The worst setup path
(-87.4 ps) runs into slice 0's line context SRAM. Every hold path worse than
-50 ps lies in lane 2's clk_line domain, between flops of its Gray-code and
idle synchronizers, where the launch and capture clocks differ by up to
182 ps at FF:

::

     153.1  153.1   clock network delay (propagated)     launch, g_rd_gray_sync[5] meta
     335.4  335.4   clock network delay (propagated)     capture, g_rd_gray_sync[5] q
    -120.9   slack (VIOLATED)

On placement estimates after the tree the same two clocks arrive at 101.2
and 115.4 ps, and the path has +44.4 ps of hold. The flops and their leaf
buffers stand in the 8 um channel between the two columns of lane FIFO
macros (x 11.5 to 19.5 um), where both columns bring their pins. Global
routing, whose overflow was worst there, took the clock nets of that channel
the long way round, and the leaf nets alone gained some 200 ps.

The electrical repair took 52 minutes (1,218 slew and 60 capacitance
violations, 523 cells resized, 2,239 buffers). Setup repair then mended the
18 endpoints within its 10 ps margin in a few seconds (+11.7 ps). Hold repair
found 402 endpoints within its 9 ps margin, inserted 13 buffers and stopped
with lane 2 at -126.8 ps (``RSZ-0064``), and the legalization after it failed:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    Total Placement Failures:          7
    [ERROR DPL-0036] Detailed placement failed.

The seven cells are page-store cells and two bank address flops. The stage
writes nothing on an error, so where they stood was not read; the bank pin
channels, 8 um wide and full of logic, are the likely place. Run C5 stops
here, 1 h 50 min into the stage, and is not detail-routed.

What follows for run C6:

- The lane FIFO macros stand back to back, their pin edges facing open rows
  on the side of their own lane logic, which removes their channel.
- Legalization at global route tries again with a wider reach before the
  stage gives up, since it comes after more than an hour of repair.
- Blockages in the bank channels were tried and dropped (run C6).
