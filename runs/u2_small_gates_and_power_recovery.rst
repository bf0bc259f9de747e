Small clock gates on the register tree, and a power-recovery trial (run U2)
==========================================================================

Run U1 took 868 um2 off the placed cells but broke the clock tree. Run U2
keeps U1's RTL, synthesis and placement and mends the tree. Two trials ran
beside it: power recovery after the setup repair of placement, and
placement regions to hold each slice's page records beside their slice.
Neither was kept.

Small gates on the register tree
--------------------------------

The tree stage used to take every clock gate off its clock net and hang it
on a tap buffer, so that its registers see the free registers' mean arrival.
That suits a gate with a branch of its own, but a gate of three or seven
registers has no branch to build, and U1's 650 such gates left clk_core's
registers 178 ps apart. Gates of at most eight registers
(``small_gate_sinks`` in ``flow/settings/cts.tcl``) now stay on their
register tree as one more sink, so the tree builder balances their clock
pins with the registers round them, and their registers see the clock one
gate delay later.

.. list-table:: Release 1.0 (run A1) against U2
   :header-rows: 1

   * - Figure
     - Release 1.0
     - U2
   * - Placed cells (um2)
     - 14,835.8 (55.87%)
     - 13,967.5 (54.53%)
   * - clk_core setup at placement, SS (ps)
     - +24.7
     - +27.9
   * - clk_core latency at SS before repair: min, mean, max (ps)
     - 252.7, 288.4, 322.8
     - 256.8, 292.3, 323.3
   * - clk_core skew before repair, SS and FF (ps)
     - 70.1 and 69.4
     - 66.5 and 53.6
   * - clk_pkt mean against clk_core's, SS (ps)
     - 12.6 behind
     - 7.6 ahead
   * - Cells after the tree (um2)
     - 15,778.9
     - 14,970.4
   * - clk_core setup after the tree, SS (ps)
     - +3.4
     - +17.5
   * - Hold buffers after the tree
     - 2,905, 296.5 um2 (1.88%)
     - 3,244, 331.1 um2 (2.21%)
   * - Global route: setup at SS, hold at SS and FF (ps)
     - +14.2; +23.2 and +8.6
     - +10.3; +29.8 and +9.0
   * - Global-route overflow
     - 0
     - 0
   * - Cells after global route (um2)
     - not taken (15,914.1 final)
     - 15,106.8

The small gates hold the clock targets at the tree stage: clk_core's latest
register stays at 323 ps against the limit of 350, skew falls a little,
because the gated registers no longer hang on taps, and clk_pkt still
matches clk_core. The hold buffers grow by about 35 um2, still a fifth of
their 10% limit, and global route closes setup and hold with no overflow.
The tree and global route of U2 ran from U1's placed and stitched database
with the tree stage of commit 5755934, before its pad loop moved into
``flow/clock_pads.tcl``; the recovery trial's tree ran the moved procedure,
which padded clk_line with eight buffers as before. The chain was not run
again from synthesis.

Power-recovery trial
--------------------

After setup repair, ``repair_timing -recover_power 100`` shrinks cells and
moves them to slower flavours where paths have slack. On U1's netlist it
resized 7,387 cells, took 161.6 um2 off the placed cells (13,805.9 um2,
54.28%) and left clk_core at +13.5 ps, and a second setup repair brought it
back to +26.4 ps with 37 changes. The stage took about ten minutes longer.
The tree stage's repair then put the area back: 15,018.7 um2 after the tree,
48 um2 more than without recovery, with clk_core at +16.4 ps. The SLVT share
after the tree fell from 22.0% to 17.7%, which should lower leakage, but no
power was measured. Since it lowered only the placed figure that the
floorplan check reads, the flow does not use it (commit 974f2e2 takes it
out again).

Page-record regions trial
-------------------------

Slice 0's 384 page-record flops were placed at the north-east corner, 150
um from the slice (run C5, and again in U1 and U2, where they are 512 cells
with their gates). Their connections show why: the records, their read
multiplexers and the buffers of their three write-data nets meet the rest
of the slice on about twenty nets (``record_write``, ``next_page``, the
three flags, ``frame_page`` and the three read outputs), so the global
placer may put the whole cluster wherever there is room, and the west half,
where the slices stand, is the fullest part of the core. The trial held
each slice's records to the west half with two placement regions, north of
the middle for slices 0 and 1 and south of it for 2 and 3, on top of power
recovery. The regions kept every other cell out of their boxes during
global placement, as the slice regions of run C4 did: the slices' own cells
moved east by 50 to 100 um, repair added 540 um2 of buffers, and the placed
cells came to 14,344.0 um2 (55.11%) with clk_core at +25.3 ps. The regions
were dropped, and the cluster stays where the placer puts it. Its twenty
nets cross about 150 um, and they do show in timing: in the recovery trial
the worst clk_core path ran to the enable of one of slice 0's record gates.
Holding the cluster beside its slice without pushing the slice away needs
another means than a region, which was not tried.

Where this leaves utilization
-----------------------------

Utilization is 54.53% placed, 992.4 um2 of cells over what 53% allows. The
flops alone are 6,375.5 um2, of which 1,275.1 um2 is what scan adds, and
the macros take 61% of the area that 53% allows, so the logic left to take
back is small against the gap. A third attempt will have to take storage
out of the RTL.

What was not run
----------------

U2 has no detailed route, ECO, sign-off run, power figure or views. The
ECO's change (its clock pads now come from the tree stage's procedure) has
run in no ECO stage yet.
