SRAM branches ahead of the root pad (run T2)
============================================

Run T1 gave the SRAMs a buffered branch of their own from the clk_core root
and left the north row level with or behind its registers, because those
clock pins lie about 360 um of wire from the clk_core port on the south edge.
Run T2 takes that branch further, on run C6's scan database with the tree
stage at 4 threads and placement estimates. The whole stage ran once end to
end (54 min 37 s, against 61 min 31 s for C6's tree), and the own clock check
ran on its database.

Changes against run T1
----------------------

- The branch to the SRAMs more than 150 um north of the port starts on the
  clk_core port net ahead of the root pad, and the others behind it. This
  alone took the least lead from 17.2 to 38.7 ps at SS and from 1.9 to
  19.3 ps at FF. The port's driver then sees a second input, which makes the
  registers about 10 ps later at SS.
- BUFx12f repeaters every 60 um, one column of them for each row. A shared
  column cost the north row 10 ps at SS. Spacings of 35, 40 and 50 um, BUFx10
  and BUFx16f repeaters did worse on C6's placement, and 75 to 125 um and
  BUFx24 on C5's.
- A repeater spot on a macro or its halo moves sideways to the middle of the
  nearer channel, so that legalization moved no branch buffer more than
  5.6 um (T1: 50 um).
- Register pads between the port and the root pad, while an SRAM leads by
  less than 20 ps at FF and the latest register stays within 335 ps at SS.
  On C6's placement none was needed. One pad adds about 17 ps at SS and 12 ps
  at FF to the register mean and to every lead.
- Pads ahead of each SRAM's own buffer still aim its lead at 90 ps at SS
  (24 pads).

Results
-------

.. list-table:: Own clock check, placement estimates (ps)
   :header-rows: 1

   * - Figure
     - C6, tree of commit d135678
     - T2
     - Limit
   * - Least SRAM lead, SS / TT / FF
     - 8.2 / -29.8 / -50.5 (global-route database)
     - 52.1 / 35.6 / 26.0
     - 0
   * - clk_core latest register, SS
     - 355.4 (global-route database)
     - 331.2
     - 350
   * - clk_core skew, SS
     - 72.1
     - 72.1
     - 80
   * - clk_core to clk_pkt, worst corner
     - 16.2
     - 19.8
     - 40

::

    PASS clocks: insertion 331.2 ps (limit 350), skew 72.1 ps (limit 80), clk_core to clk_pkt 19.8 ps (limit 40), SRAM lead at least 26.0 ps (limit 0)

The largest lead is 112.8 ps at SS, below the 180 ps at which the SRAMs'
218 ps read data would return inside the flops' hold window. The least is
still slice 0's line context SRAM.

.. list-table:: After the tree's repair, SS (ps)
   :header-rows: 1

   * - Figure
     - C6
     - T2
   * - Setup
     - +6.2
     - +3.4
   * - Hold
     - +11.7
     - +11.9
   * - Hold buffers
     - 3,793
     - 2,905

Before repair, hold into the SRAM inputs was +50.5 ps at SS and -6.6 ps at
FF (slot 1's write enable), and setup out of the SRAM outputs +204.3 ps at SS
(T1: +136.1).

Not checked
-----------

Nothing of T2 was routed, and every figure rests on placement estimates with
clock wires on M5. Run M1 found those estimates read hold about 10 ps better
than extraction, against the 26 ps of the worst FF lead. The comments of the
tree script were edited after the end-to-end run had started; its commands
are those that ran. A few repeaters stand in the 8 um macro channels at the
north edge of the core, where routing may be tight.

Decision
--------

The tree stage takes the branches as ``flow/cts.tcl`` now stands. Run C6 is
routed with the tree of commit d135678, and the next closure run starts
from C6's scan database with this tree.
