SRAM clock branch from the root (run T1)
========================================

The tree stage of run C5 aimed every SRAM clock pin 100 ps ahead of the mean
of its clock's registers at SS, by tapping the register tree with a buffer
near the SRAM. Ten SRAMs still came after their driving registers at FF, by
up to 48.2 ps, since no tree net near them is early enough (run C5). Run T1
tried a branch of the SRAMs' own, on C5's scan database and with placement
estimates, in a scratch copy of ``flow/cts.tcl``. It is the third attempt at
this limit, after the 50 ps taps of run C3 and the 100 ps taps of run C5.

What was built
--------------

- A BUFx16f head on the clk_core root pad, and on the clk_line port for the
  lane FIFOs' write clocks.
- BUFx12f repeaters every 50 um up the free column above the clk_core port
  and across to each SRAM, shared where paths coincide (49 buffers), with one
  buffer beside each SRAM.
- BUFx4 pads ahead of each SRAM's own buffer until its lead at SS came within
  one pad of 90 ps (25 pads).

The register trees and the clock gates' taps stayed as they were. The new
part took 325 s of the stage.

Results
-------

.. list-table:: Own clock check on placement estimates (ps)
   :header-rows: 1

   * - Figure
     - C5 taps
     - T1 branch
   * - Least SRAM lead, SS / TT / FF
     - 10.7 / -27.4 / -48.2
     - -20.7 / -20.4 / -21.8
   * - clk_core latest register at SS
     - 344.8
     - 303.9
   * - clk_core register skew at SS
     - 62.0
     - 55.7
   * - clk_core mean at SS
     - 325.2
     - 285.6

The SRAMs of the south row and the lane FIFOs lead by 33 to 79 ps at FF,
while the north row (both line context SRAMs of slices 0 and 1, slice 0's
state SRAM, page-store bank 3 and both slots) stays level with or behind its
registers. Their clock pins lie about 360 um of M5 from the clk_core port at
the south edge, which costs 250 to 300 ps at SS whatever drives it, against
a register mean of 285 ps. Buffers placed in the 8 um channels beside the
pins were moved up to 50 um by legalization, leaving a long wire to the
25 fF pin. The tree builder itself, given the SRAM net, put twelve SRAMs on
each of two buffers and came to -168 ps.

Taking the old taps off the register tree made it 40 ps faster, which the
branch does not use. Slack on placement estimates before repair: hold into
SRAM inputs -5.7 ps at SS and -44.9 ps at FF (slot 1's write data), setup
into SRAM inputs +600.6 ps and out of SRAM outputs +136.1 ps at SS.

Decision
--------

The branch is not taken into the flow as it stands: it moves the worst FF
lead from -48.2 to -21.8 ps but costs the SS lead 31 ps. A second try delays
the register tree by the 40 ps that the branch frees and speeds the north
chains. The figures come from split runs of the new part, not from one whole
tree stage, and nothing of it was routed.
