Register names, clock roots and repair margins (run C3)
=======================================================

Run C3 is the flow of commit ebaff9e (RTL of a995ada), rebuilt from synthesis
with the fixes that runs S2, E1 and X1 called for, on eight threads. It
reached the tree stage and global routing in this session; detailed routing,
which takes about three hours, was not started, so nothing of it is signed
off.

Changes from run C2
-------------------

- Synthesis keeps register names (run X1).
- The scan stitcher takes ``meta$`` in an instance name as a synchronizer's
  first stage.
- The two context-state SRAMs of a column stand 0.96 um apart; abutted, they
  left the router's two markers.
- The tree stage puts a BUFx12f at the clk_core pin before it pads clk_pkt,
  and pads clk_reg at its root to clk_core's mean (run E1).
- Global routing repairs hold with a 20 ps margin (5 before) and slew with a
  25% margin, since its estimates read the worst hold 38 ps and slew up to a
  quarter better than extraction.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - C2
     - C3
   * - synthesis: cells, cell area, time
     - 93,650 (sign-off figure ``synth_cells``, run S2)
     - 94,194, 12,045.6 um2, 547 s
   * - floorplan: die
     - 290.196 x 243.000 um
     - 290.412 x 243.000 um (the core follows the cell area)
   * - placement: cells, utilization, setup at SS
     - 95,616 after routing
     - 96,079, 53.87%, +27.0 ps
   * - scan: first stages found by the stitcher
     - 34 of 67 by name
     - 67 of 67
   * - tree: clk_core mean and latest at SS (the stage's own estimate)
     - 358.1 and 397 ps
     - 311.9 and 356.8 ps
   * - tree: clk_pkt, clk_reg mean at SS (estimated)
     - 371.2, 77.6 ps
     - 320.5, 315.9 ps
   * - tree: hold buffers, setup at SS
     - 3,363, +20.2 ps
     - 3,391 (2.39% of cell area), +23.3 ps

The clock pads went in as estimated: clk_core led clk_pkt by 71.7 ps before
its four root pads (111 ps in C2, six pads), and clk_reg trailed by 225.7 ps
before its twelve. One SRAM tap missed its target: the ctx_line SRAM of slice
2 sees the clock at 117.7 ps at SS, 150 ps ahead of its target, which costs
setup on the paths into it, not hold.

The own clock check on the tree database, on the flow's placement estimates,
reads clk_core 319.4 ps mean and 365.3 ps latest at SS with 81.6 ps of
register skew, clk_pkt 6.1 to 17.2 ps from clk_core, and SRAM leads of
+5.4, -8.8 and -16.9 ps at SS, TT and FF, six page-store and context SRAMs
clocked after their driving registers at FF. These are estimates; on C2 the
extracted latencies were 40 to 45 ps below the estimated ones. Until this
run the check's placement mode left clock wires at the platform's value, which
read clk_core 452 ps; it now sets them on M5 as the flow does.

Global routing
--------------

Before repair, global routing read setup -12.9 ps of total negative slack and
hold -17.1 ps. Slew and capacitance repair with the wider margins resized 353
cells and added 542 buffers. With the 20 ps hold margin, hold repair found
12,277 endpoints to mend, the worst -32.3 ps at an input of the page-store
bank 3 SRAM, which matches the negative SRAM leads above. After 30 minutes of
that repair with no pass reported, a first attempt was stopped to try 10 ps,
but the margin lives in ``flow/settings.tcl``, which every stage reads, so the
stage was started again at 20 ps instead of rebuilding from synthesis. That
second attempt spent 50 minutes in hold repair, single-threaded, without
reporting a pass, and was stopped at landing: a repair of this size does not
converge in useful time, and its thousands of buffers would also crowd the
10% hold-buffer budget (2.39% after the tree).

Next: a hold margin at global route of about 10 ps, kept in the stage's own
script so that changing it reruns only that stage, and the SRAM lead set so
that it holds at FF as well as SS.
