The SRAM branch tree through detailed route (run C7)
====================================================

Run C7 builds commit bcd4ba7 from an empty build folder: run C6's RTL,
floorplan and placement with the tree stage of run T2, which gives the SRAMs
clock branches of their own. Every stage up to global route ran at the flow's
pinned 4 threads, and the detailed route at 14, because no other layout was
there to be signed off beside it.

Placement and the tree
----------------------

Synthesis, floorplan, placement and scan repeated run C6 exactly: 105,263
placed cells, 55.87% utilization and +24.7 ps of setup at SS, so runs at a
fixed thread count repeat from a clean build. The tree stage took 3,322 s and
gave the figures that run T2 measured on C6's scan database.

.. list-table:: After the tree, placement estimates
   :header-rows: 1

   * - Figure
     - C6
     - C7
   * - Setup and hold at SS (ps)
     - +6.2 and +11.7
     - +3.4 and +11.9
   * - Hold buffers, share of cell area
     - 3,793, 2.44%
     - 2,905, 1.88%
   * - Cell area (um2), utilization
     - 15,860.8, 57.44%
     - 15,778.9, 57.32%

Global route
------------

The stage took 1,419 s (C6: 1,886 s). Global routing cleared its overflow in
two extra iterations:

::

    [INFO GRT-0018] Total wirelength: 1257396 um
    [INFO GRT-0303] Global routing runtime = 00:01:33
    worst slack max -54.44
    worst slack min -5.33
    endpoints failing max before repair: 18
    endpoints failing min before repair: 2

The worst setup path before repair is again the read side of lane 2's FIFO
(``issued[1]``), which setup repair mended with 26 resized cells and 6
buffers. Within the 9 ps hold margin stood 64 endpoints, each mended by one
buffer, and the single legalization after hold repair moved no cell more than
8.9 um. Run C6 needed 582 hold buffers here and a second, wider legalization.

.. list-table:: Global route
   :header-rows: 1

   * - Figure
     - C6
     - C7
   * - Extra congestion iterations
     - 3
     - 2
   * - Wire length (um)
     - 1,266,845
     - 1,257,396
   * - Setup and hold at SS before repair (ps)
     - -37.0 and -7.8
     - -54.4 and -5.3
   * - Slew violations for electrical repair
     - 768 (365 cells resized, 993 buffers)
     - 743 (317 cells resized, 1,055 buffers)
   * - Hold buffers at global route
     - 582
     - 64
   * - Setup and hold after repair, SS (ps)
     - +11.1 and +17.0
     - +14.2 and +23.2
   * - Setup and hold after repair, FF (ps)
     - +459.7 and +8.5
     - +468.6 and +8.6

The own clock check on the global-route database, with placement estimates
and clock wires on M5, passes: the latest clk_core register at 331.2 ps at SS,
skew 72.1 ps, clk_pkt within 19.8 ps of clk_core, and every SRAM ahead of its
registers by at least 52.1, 35.6 and 26.0 ps at SS, TT and FF. On C6's
global-route database the same check read 355.4 ps and a least lead of
-50.5 ps.

Detailed route
--------------

Detailed routing ran on 14 threads and finished clean in 2 h 55 min, at a
peak of 42.0 GB. The first pass took 48 minutes (C6: 64 minutes on 8
threads) and the second 63:

::

    iteration     0      1      2     3    4    5    6
    markers   31014   4236   2728    97    5    5    0

    [INFO DRT-0267] cpu time = 33:36:42, elapsed time = 02:55:38, memory = 37465.19 (MB), peak = 41984.12 (MB)

The two M4 spacing markers of C2, where the context-state SRAMs of
neighbouring slices abutted, are gone with the 0.96 um space between them
(run C3). The router's memory stayed where run M2 found it, so on this
machine nothing large runs beside it at any thread count. Fourteen threads
took the first pass from 64 to 48 minutes against C6's eight.

ECO
---

The ECO stage ran for the first time on a routed database of this RTL. On
extracted parasitics it found hold short at every corner and six slew
violations, and mended them with 6 hold buffers, 5 slew buffers and one
resized cell:

::

    extracted  slow   setup     19.4 ps  hold    -15.7 ps
    extracted  typ    setup    330.9 ps  hold    -14.6 ps
    extracted  fast   setup    482.9 ps  hold    -17.3 ps
    extracted  slew violations 6, capacitance violations 0
    repaired   slow   setup     19.4 ps  hold     15.6 ps
    repaired   typ    setup    330.9 ps  hold     13.1 ps
    repaired   fast   setup    482.9 ps  hold      3.6 ps
    12 cells new, moved or resized; 23 nets to route again

The worst hold endpoint before repair was ``u_np_tx.commit_pointer[0]``
(-17.3 ps at FF). The 23 touched nets went to one route session, which held
every other net as special wiring and routed them with no marker in 6 min
33 s at a peak of 5.9 GB (62 markers after its first pass, 14 and 8 after the
next two). The whole stage took 1,225 s.

Clocks after routing
--------------------

The own clock check on the routed database with its extracted parasitics
(the ECO's ``start.spef``) passes insertion, skew and the SRAM lead, and
fails the clk_pkt match at SS:

.. list-table:: Own clock check (ps)
   :header-rows: 1

   * - Figure
     - C2, extracted
     - C7, placement estimates at global route
     - C7, extracted after routing
     - Limit
   * - clk_core latest register, SS
     - 356.2
     - 331.2
     - 316.0
     - 350
   * - clk_core skew, SS
     - 73.1
     - 72.1
     - 63.1
     - 80
   * - Least SRAM lead, SS / TT / FF
     - 28.1 / 6.9 / -4.7
     - 52.1 / 35.6 / 26.0
     - 56.4 / 39.9 / 30.8
     - 0
   * - clk_core to clk_pkt mean, SS / TT / FF
     - up to 19.1
     - 9.0 / 15.6 / 19.8
     - 42.3 / 29.2 / 22.0
     - 40

The clk_pkt registers' mean arrival fell from 305.8 ps on placement
estimates to 247.5 ps extracted at SS, while clk_core's moved only from
296.8 to 289.8 ps. The tree stage matched the two clocks on estimates that
put clock wires on M5. Why clk_pkt's tree came out 58 ps faster than that
estimate, and clk_core's only 7 ps, has not been looked into. One buffer ahead of the
clk_pkt root adds about 17 ps at SS and 12 ps at FF (run T2), which would
bring the three corners to about 25, 15 and 10 ps. That pad belongs in the
ECO stage, measured on the extracted parasitics, and has not been written.

Final database
--------------

The finishing stage (fill, GDS) took 860 s. Its report, on the ECO's
extracted timing, shows every pin within the slew and capacitance limits,
the nearest at 301.4 ps against 320 ps (``u_page_store.bank_wdata[237]``) and
17.9 fF against 23.04 fF. The routed layout is in ``runs/route.png``
(``scripts/gds_picture.py`` on the final GDS).

Sign-off groups and own checks
------------------------------

The views took 868 s. A whole ``make signoff`` on C7 did not fit in the
session, so the groups ran side by side with ``--only`` and folders of their
own (``signoff run signoff/rla.toml -j 3 --only timing``, ``layout``, and
``-j 2`` for ``logic`` and ``decks,gatesim``), next to ``make own-checks``.
These had finished when this was written:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on C7
   * - placement, grid, macros, size, structure, equiv, crossings, corners,
       parasitics, electrical
     - pass (electrical only once its C2 row in ``signoff/pending`` is
       removed, since nothing fails under it)
   * - slack
     - func passes at SS, TT and FF; hold in shift fails at -92.8, -93.8 and
       -99.2 ps at SS, TT and FF (27, 28 and 46 endpoints), worst
       ``g_lane[0].u_lane_fifo.g_wr_gray_sync[5].u_sync.d`` to its ``meta``
       flop. The C2 misses (``rst_pkt_n`` in func, the register port crossing
       at -210.5 ps in shift) are gone.
   * - antenna, frozen
     - not applicable (no antenna rules in the kit; nothing frozen)
   * - lvs
     - fail: 24 wires, vias or pins of the database missing from the GDS,
       all on M2 at x 190.374 um (y 31.743, 40.617, 44.937, 47.403,
       52.497 um and 19 more)
   * - own scan shift, four-state run, hold buffers, SLVT share
     - pass: 32 chains of 546 to 547 flops; no X on 8 control outputs;
       2,975 hold buffers, 1.90% of cell area; 22.7% SLVT
   * - own clock check
     - fail: clk_pkt 42.3 ps ahead of clk_core at SS
   * - own hold check at TT
     - func pass at +11.9 ps; shift fail at -93.8 ps, 28 endpoints,
       TNS -2,159.7 ps

In shift all four clocks run together, and the worst hold paths at TT run
from clk_line registers of lane 0 into the first stages of the lane FIFO's
Gray-code synchronizers on clk_core. clk_line reaches its registers at
109.0 ps and clk_core at 244.3 ps, so a 41 ps clock-to-output and one NOR
gate leave -93.8 ps. The other endpoints in the report are the register
port, lane drop counters, the pkt reset synchronizer, ``u_np_tx`` and one
clk_pkt lockup latch. The ECO's timing read +13.1 ps of hold at TT, so the
flow's own constraints do not time these paths as mode shift does, and no
stage repaired them. Padding
clk_line in shift, or hold repair in a shift view, has not been tried.

The missing GDS shapes stand in one column, which points at one net or one
kind of shape that the GDS stream drops, perhaps the patch rectangles that
the ECO's route session writes back through the wire encoder. Which nets own
them has not been found. The remaining checks (clocks, sdc, constrained,
exceptions, routing, power, IR drop, DRC, gate-level simulation and the RTL
comparison)
and the port-timing check had not finished, and their results are not
recorded here.

Sign-off groups, second part
----------------------------

The remaining groups ran in the next session on a copy of C7's synthesized
netlist, final database and GDS in a checkout of its own, so that the build
folder was free for the ECO of run C8 (``--only
clocks,sdc,constrained,exceptions``, ``routing,power,ir``, ``rtl,gatesim``
and ``drc``, each at ``-j 2`` or ``-j 3`` with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on C7
   * - sdc, constrained, exceptions, gatesim, power, ir
     - pass: 24 of 24 gate-level runs; 120.9 mW at TT on the workload;
       IR drop 1.40% on VDD and 1.50% on VSS
   * - rtl
     - pass (the RTL comparison of the final netlist with register names;
       10 of 55,191 compare points rest on 20,000 random cycles); the C2 row
       in ``signoff/pending`` is removed
   * - clocks
     - fail: clock-pin slew at TT 168.85 ps against 60 ps, 37 of 17,494
       register clock pins over, on five leaf nets of gated slice clocks whose
       last tree buffer stands 50 to 130 um from its registers
   * - routing
     - fail: 42,391 markers, 31,885 of them minimum area (27,221 on M2) and
       10,443 corner spacing (7,331 on M3), with a few end-of-line and
       spacing markers; no short and no open net
   * - drc (150 of 750 windows)
     - fail: V1.M2.EN.2 33,738, M3.S.6 2,608, M2.S.6 395, V1.S.3 15,
       M4.S.2 4, M2.S.2 1, and the 24 missing GDS shapes of lvs

The hold misses in shift are 24 Gray-code synchronizer inputs and 4 idle
synchronizer inputs of the lane FIFOs (clk_line to clk_core) at every
corner, and at FF also the ``rst_line_n`` synchronizer, 16 register-port
data flops and the request synchronizer (clk_reg to clk_core). The other
paths listed in ``hold.rpt`` are the worst of their groups and meet hold;
the list in the section above misread them as misses.

The routing and drc markers, and the missing GDS shapes, have one cause.
The router left the routed database clean: the router's own checker
(``drt::check_drc``) finds no marker at the reported places in
``build/rla/route/rla.odb``, and the same places hold hundreds of markers in
the final database. Between the two, 26,297 nets changed their wires, not
only the 23 that the ECO rerouted. The ECO extracted parasitics in its own
session, and ``extract_parasitics`` orders every net's wire in place: it
joins the router's segments into paths through the pins and drops the
router's patches, for example net ``_00006_``::

    routed   0 4 4 0 4 4 0 4 7 0 4 7 0 4 7 0 4 7 0 4 7 0 4 8 0 4 8 12
    final    0 4 9 7 4 7 4 7 7 9 1 4 4 7 9 12

(wire opcodes: 0 path, 4 point, 7 via, 8 patch, 9 pin, 1 junction,
12 end). The ECO then wrote those wires into its database. The lost patches
give the V1 enclosure and minimum-area markers. Where a joined path now ends
in the router's short step of zero extension, ``( 190380 * ) ( 190377 * 0 )``,
KLayout's DEF reader draws one path without the 6 nm that the database's
segment reaches past the step: those are the 24 shapes of lvs (26 pieces,
all on M2 over scan-flop pins). The finishing stage extracts only after it
has written its database, so C2, which had no ECO, was not touched. Run C8
moves the ECO's extraction into a session of its own.
