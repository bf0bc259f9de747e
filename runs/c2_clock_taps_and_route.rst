Clock-gate taps and the first full route (run C2)
=================================================

Run C2 rebuilt the design from commit 40619b4 (RTL unchanged since a995ada) on
eight threads up to global routing and eleven in detailed routing. Synthesis,
floorplan and placement repeat run P1 within a few cells; the die came out at
290.196 x 243.000 um against P1's 290.358, because synthesis gave 95,616 placed
cells where P1 had slightly more.

Clock tree
----------

In run C1 the tree builder balanced every free register against the latency of
the 162 clock-gate branches, and clk_core reached 402 ps at SS. We now take the
clock gates' CLK pins off the clock nets with the SRAM clock pins, build the
register trees with each gated net listed, and hang every gate on a buffer (a
tap) beside the tree net whose arrival brings its registers closest to the free
registers' mean. The SRAM clock pins get the same treatment aimed 50 ps ahead of
that mean. The taps are corrected from the arrivals they reach::

    gate taps, pass 3: -21.0 to 85.8 ps off target
    macro taps, pass 2: -50.0 to 53.5 ps off target
    clk_pkt gated registers trail the free ones by -2.2 ps after 4 pad buffers
    clk_core leads clk_pkt by -10.9 ps after 6 pad buffers

The 85.8 ps gate is clk_pkt's, which holds nearly all of that domain's registers
and which even its port net reaches too late. That gate stays on its port and the
free clk_pkt registers get four pad buffers, then the whole clk_pkt root six more
to meet clk_core.

.. list-table:: Register clock arrival at SS, estimated wires
   :header-rows: 1

   * - Clock
     - C1 mean (ps)
     - C1 skew (ps)
     - C2 mean (ps)
     - C2 skew (ps)
     - Limit
   * - clk_core
     - 401.7
     - 91.6
     - 358.1
     - 72.8
     - 350 mean, 80 skew
   * - clk_pkt
     - 403.1
     - 42.8
     - 371.2
     - 46.0
     - within 40 ps of clk_core
   * - clk_line
     - 156.7
     - 11.4
     - 138.1
     - 13.3
     - 80 skew
   * - clk_reg
     - 80.1
     - 3.0
     - 77.6
     - 3.5
     - 80 skew

Skew now meets its limit in every domain, and clk_pkt is 13 ps from clk_core.
The mean insertion delay of clk_core is still 8 ps over 350 ps, and its latest
register is at 397 ps. The SRAM clock pins land between 46 ps early and 51 ps
late of their target, because a long wire behind their 25 fF pins is hard to
predict from placement estimates.

Timing repair after the tree took setup from -47.0 to +20.2 ps and added 3,363
hold buffers, mostly on SRAM write-data inputs (2.37% of cell area, against 1.79%
in C1). The worst hold before repair was at an SRAM input::

    0 | ... | -60.517 | -18199.623 | g_slice[0].u_slice.u_ctx_line.u_macro/wd_in[52]

Global route
------------

Global routing finished with no overflow, 1,111,574 um of wire and at most 34%
use on M2 and M3. Repair on its parasitics inserted 118 buffers for slew and 85
for hold.

.. list-table:: Worst slack at global route (ps)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - +12.6
     - +9.5
   * - FF
     - +448.9
     - +2.0

Detailed route
--------------

Detailed routing ran 24 iterations on eleven threads in 2 h 52 min, with a peak
of 41 GB. The first iteration alone took 48 minutes. The markers fell as
follows::

    iteration     0      1      2     3    4   5 ... 24
    markers   28573   3822   2274    47    3   3 ...  2

The last two are M4 spacing faults between an SRAM's obstruction and the first
read-data pin of the SRAM beside it, where the context-state SRAMs of slices 0
and 1, and of slices 2 and 3, face each other::

    violation type: Metal Spacing
        srcs: inst:g_slice\[3\].u_slice.u_ctx_state.u_macro net:g_slice\[2\].u_slice.state_rdata\[0\]
        bbox = (46.8160, 47.3520) - (46.8400, 47.4000) on Layer M4

The router cannot leave that pin on M4 without passing the other macro's
obstruction closer than the rule allows. The database was kept with the two
markers, so that every later stage and the sign-off run measure the real
layout. Signal wire is 912,890 um with 1,118,521 vias.
