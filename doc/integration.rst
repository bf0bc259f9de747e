Receive link aggregator: integration notes
==========================================

The chip carries two ``rla`` blocks, one per OC-768 port. Each is a hard
macro of 290.412 x 243.000 um, an outline fixed by the chip floorplan, with
its lane pins on the west edge,
the NP link on the east, the register port on the north and the clocks, core
reset and scan pins on the south. The pin positions and the macro placement
inside are given in the specification, section Floorplan. The behaviour at the
ports is in the interface specification. This note covers what the chip team
has to provide around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and relation
     - Pin
   * - ``clk_core``
     - 850 MHz (1,176.4 ps)
     - chip PLL
     - south, middle
   * - ``clk_pkt``
     - 425 MHz (2,352.8 ps)
     - same PLL, rising edges aligned with ``clk_core`` at the pins
     - south, beside ``clk_core``
   * - ``clk_line``
     - 311.04 MHz (3,215.0 ps)
     - from the framer, asynchronous to the others
     - west, among the lanes
   * - ``clk_reg``
     - 50 MHz (20,000 ps)
     - asynchronous to the others
     - north, among the register pins

``clk_core`` and ``clk_pkt`` are one synchronous pair (2:1), and every path
between them inside the block is timed in one core cycle. The chip must
deliver both with their rising edges aligned at the block pins. Inside the
block both trees are built to at most 350 ps of insertion delay, within 40 ps
of each other, to match the framer and the NP. The NP link is timed to the
``clk_pkt`` pin itself, so the NP's clock must be ``clk_pkt`` or its phase at
the boundary. ``clk_line`` and ``clk_reg`` cross into ``clk_core`` only
through synchronizers inside the block and need no relation to it.

In scan shift all four clock pins run at 100 MHz in phase. From run C3 on,
the flow pads the ``clk_reg`` tree to ``clk_core``'s mean insertion delay, so
that the register port's crossings and its scan chain meet hold there with
the pins in phase; in run C2 the ``clk_reg`` tree was about 250 ps shorter and
those paths missed hold in shift by up to 210 ps. The ``clk_core`` pin then
drives a single buffer beside it, and ``clk_pkt`` its first pad buffer.

Resets and power-up
-------------------

Each clock domain has its own active-low reset pin (``rst_core_n``,
``rst_pkt_n``, ``rst_line_n``, ``rst_reg_n``). A pin may be driven
asynchronously, because the block synchronizes it in its own domain with two
flops and uses it synchronously. Each reset may be applied alone while the
others run. The interface specification gives what each does at the ports.

At power-up all four pins must be held low with all four clocks running for
a few cycles of the slowest clock. The testbench holds them for 200 ns, ten
``clk_reg`` cycles. The core reset is required: besides clearing every page
and channel, it starts the write sides of the lane FIFOs, which have no reset
of their own for their pointers. The pins may then be released in any order.
After the core reset the slices and the resequencer sweep their memories for
256 ``clk_core`` cycles. The host can start provisioning at once, since
``reg_ack`` is held back until ``STATUS`` reads 0x3F. Every channel is off
after the core reset, so the framer's words are discarded until the channels
are configured.

In ``test_mode`` the reset synchronizers are bypassed and the reset pins act
directly, so that the tester controls every reset.

Port timing
-----------

The constraints (``constraints/rla.sdc``) give every port a budget outside the
block. Budgets count from the mean clock arrival at the port registers. The
minimum delays outside the block are zero, so the block fixes hold at its own
inputs. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF.

.. list-table:: Port budgets in mode func (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``lane_valid``, ``lane_start``, ``lane_chan``, ``lane_data``
     - ``clk_line``
     - 1,125 (the framer is adjacent)
     -
   * - ``rst_line_n``
     - ``clk_line``
     - 965
     -
   * - ``np_ready``
     - ``clk_pkt``
     - 1,295 (the NP is across the die)
     -
   * - ``np_valid``, ``np_data``, ``np_chan``, ``np_bundle``, ``np_sop``,
       ``np_eop``, ``np_err``, ``np_bytes``
     - ``clk_pkt``
     -
     - 1,175
   * - ``rst_pkt_n``
     - ``clk_pkt``
     - 706
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 8,000
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     -
     - 8,000
   * - ``rst_reg_n``
     - ``clk_reg``
     - 6,000
     -
   * - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - ``clk_core``
     - 353
     -
   * - ``scan_out``
     - ``clk_core``
     -
     - 353

The ports without a budget of their own get 30% of their clock's period. In
mode shift every port gets 30% of the 10 ns period (3,000 ps) each way. In
mode func ``scan_en`` and ``test_mode`` are held at 0 by case analysis, and in
mode shift at 1.

Scan and test
-------------

The block has 32 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, whose
lengths differ by at most one flop. With the 15,939 flops of run P1 each chain
holds 498 or 499 flops, so one load takes 5.0 us at 100 MHz. The chains are
built by location after placement, with a lockup latch wherever a chain passes
from one clock tree to another, and exist only in the layout netlist
(``scan_out`` is tied to 0 in the RTL).

In shift ``scan_en`` and ``test_mode`` are both 1. ``scan_en`` selects the scan
inputs of every flop and opens every clock gate, and ``test_mode`` bypasses the
reset synchronizers. In functional operation both must be 0.

Keep-out for the monitor
------------------------

The chip's thermal and voltage monitor sits inside the block, over the slices,
in a 25 x 25 um keep-out from (86.104, 109.000) to (111.104, 134.000) in block
coordinates (run C4). It is centred a third of the core width in from the
core's west edge and at mid-height. The block has no rows, no cells and no
routing on M1 to M4 there. Block signals and the M5 and M6 power straps may
pass over it on M5 to M7.

Power and IR drop
-----------------

The block's supply pins are the VDD and VSS straps of its grid on M6, at a
5.4 um pitch across the whole block. The grid has rails on M1 and M2 and
straps on M5 and M6, and the macros connect to the M5 straps that cross them.
The static IR-drop analysis uses 2.0 mW per 256x128 macro and 1.2 mW per other
macro, 37.2 mW for the 23 macros, plus the cells.

The requirement allows 3% static IR drop per rail, and in a hierarchy that
limit is shared out between the levels, because their drops add. The block's
sign-off limit is still the whole 3%, measured from its M6 straps. The share
that the chip grid takes to the straps, and so the block's own share, has not
been agreed yet and is an open item. With the supplies fed over the 43 M6 pin
shapes of each rail, the static drop at the workload's power is 1.31% on VDD
and 1.41% on VSS (run S1).

Hand-off views
--------------

``make`` builds these views from the final layout into ``build/rla/views``:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout, in which the fake SRAMs are empty cells because the
       kit has no layout for them
   * - LEF
     - abstract of the block, pins on M4 and M5, supply straps on M6
   * - Liberty
     - timing model for each corner (SS, TT and FF)
   * - Netlist
     - final Verilog netlist with the scan chains, without physical-only cells
   * - SPEF
     - parasitics for each corner, all from the kit's one set of extraction
       rules
   * - SDC
     - constraints of modes func and shift as the integrator reads them

The Liberty models are written one corner to an OpenROAD session, because with
several corners loaded the fast model takes the slow clock-to-output. They come
from the constraints without ``set_driving_cell`` and ``set_load``. The driving
cell of the clock port would be counted into every arc, and the output load
would be kept in the base delay and then added again from the load tables.

``make port-timing`` checks the models against the block they stand for. At
each corner it times the ports that have a budget of their own (the lanes, the
NP link outputs, ``np_ready`` and the register port) twice, once on the final
netlist with that corner's SPEF and once on a top whose only instance is the
``rla`` cell of that corner's model. Both read the same model constraints, and
a port fails where the worst setup or hold slack of the two differs by more
than 5 ps, under half of the tree stage's 12 ps hold margin. The model holds
none of the registers that the budgets count from, so both sides read the
constraints with ideal clocks and propagate them afterwards. The slacks of the
check are therefore counted from the clock pins and are not the sign-off
slacks. The registers take only bits 15:0 of ``reg_wdata``, so bits 31:16
must have no path on either side. The views of run C2 carry the hold and
slew misses of run S1 (see the README). Every timing figure through the fake
SRAMs rests on their typical-only view, so the timing models are estimates in
the same way.
