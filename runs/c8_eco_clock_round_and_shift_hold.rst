ECO with a clock round and shift hold (run C8)
==============================================

Run C8 takes run C7's routed database (commit bcd4ba7 up to detailed route)
through the ECO, finishing and view stages of commit 54675d8. That ECO
answers the misses of C7's sign-off groups (``runs/c7_sram_branch_tree_to_route.rst``):

- it extracts parasitics in a session of its own (``flow/eco_extract.tcl``),
  so that the extractor's reordering of the wires, which gave C7's routing,
  DRC and LVS markers, stays out of the database;
- a first round on the clocks pads the ``clk_pkt`` and ``clk_line`` ports to
  ``clk_core``'s extracted mean arrival at SS and gives clock pins over 50 ps
  of slew a buffer of their own, and is routed and extracted again;
- its hold repair reads ``constraints/shift_crossings.sdc``, which times the
  clk_line, clk_reg and clk_core crossings against the same edge, as mode
  shift does;
- a route session that leaves a marker against a held net runs again with
  that net routed too.

The finishing stage of the same commit adds to the GDS any wire piece of the
database that the DEF reader leaves out.

ECO
---

The stage took 3,002 s. Its report, on the flow's own extracted timing (the
``flow`` constraints with ``shift_crossings.sdc``)::

    extracted  slow   setup     19.4 ps  hold    -92.8 ps
    extracted  typ    setup    330.9 ps  hold    -93.8 ps
    extracted  fast   setup    482.9 ps  hold    -99.2 ps
    extracted  clk_core mean arrival at SS  281.4 ps
    extracted  clk_pkt  mean arrival at SS  242.6 ps
    extracted  clk_line mean arrival at SS  165.9 ps
    clocks     ECO pads clk_pkt 2 clk_line 7 clk_reg 0, leaf buffers 8
    clocks     17 cells new, moved or resized; 27 nets rerouted; 0 markers
    clocks     slow   setup     19.3 ps  hold    -20.4 ps
    clocks     fast   setup    482.9 ps  hold    -27.7 ps
    clocks     clk_pkt  mean arrival at SS  284.2 ps
    clocks     clk_line mean arrival at SS  261.9 ps
    repaired   slow   setup     19.3 ps  hold     15.6 ps
    repaired   typ    setup    330.9 ps  hold     12.2 ps
    repaired   fast   setup    482.9 ps  hold      3.1 ps
    cells_changed                110
    nets_rerouted                214
    drc_markers                  0

With the shift constraints the flow's hold figures before the ECO equal the
sign-off slack check of C7 to the tenth of a picosecond (-92.8, -93.8 and
-99.2 ps). The pads were counted on the session's estimate for the new short
nets, which had no parasitics: the seven ``clk_line`` pads read 117 ps there
and 96 ps once routed and extracted, leaving ``clk_line`` 19.6 ps ahead of
``clk_core`` on the mean. Hold repair then took 104 buffers, most of them on
the Gray-code synchronizer inputs. The
repair's route of 213 nets went to two sessions; the first left one marker
against a held net, and its second attempt, with that net routed too, was
clean.

Three earlier attempts of this run stopped before the stage ended. The
first, with the pads alone, failed when the ECO sourced the wiring of the
padded ``clk_pkt`` port net: the tree's non-default rules belong to the
block, and the route session looked them up in the technology. The route
session now looks in both. The next two were stopped by hand when the
clock-pin slew of C7 and the extractor's reordering of the wires changed
the script.

Final database
--------------

The finishing stage took 722 s, and added no wire piece to the GDS (C7's
ECO database would have needed 26). On the ECO's extracted timing setup is
+19.3 ps at SS and hold +15.6, +12.1 and +3.5 ps at SS, TT and FF.

.. list-table:: The flow's clock report after finishing, SS (ps)
   :header-rows: 1

   * - Clock
     - C7 mean
     - C8 mean
     - C8 latest
     - C8 skew
   * - ``clk_core``
     - 281.4
     - 281.5
     - 333.8
     - 87.4
   * - ``clk_pkt``
     - 242.6
     - 284.2
     - 363.7
     - 85.5
   * - ``clk_line``
     - 165.9
     - 262.3
     - 289.6
     - 31.5
   * - ``clk_reg``
     - 290.6
     - 290.6
     - 294.8
     - 7.5

Twelve registers of slice 0, which a buffer at the end of a 130 um wire now
drives (``clock_eco_leaf_2``), moved from about 300 to 334 ps at SS, and set
``clk_core``'s skew to 87 to 88 ps. The latest ``clk_pkt`` pin is a lockup
latch (``scan_lockup_1``), which the own clock check leaves out. Run C9 moves
such a leaf driver to its registers instead of adding a buffer.

Whole sign-off run
------------------

One whole run on C8's final database, netlist and GDS, with the pending rows
as they stood at commit 54675d8::

    signoff run signoff/rla.toml -j 8 --record --out build/signoff/whole_c8

It took about 73 minutes, most of it in the RTL comparison (4,188 s), the
mutants (3,962 s), DRC (3,839 s) and the routing check (3,622 s), and wrote
its 14 figures to ``runs/signoff.csv``. The last line was::

    SIGNOFF FAIL rla (not signed off): 24 passed; failed: rtl, lvs, slack; open: routing;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl, lvs and slack failed only on their rows in ``signoff/pending``, under
which nothing failed any more; the rows are removed. Every item of those
three checks passed.

.. list-table:: Checks of the whole run on C8
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +19.3, +330.9 and +482.9 ps in func at SS, TT and FF,
       +4,311.6 ps in shift at SS; hold +13.0, +10.8 and +3.5 ps at SS, TT and
       FF in both modes
   * - clocks
     - pass: clock-pin slew at most 45.9 ps at TT (C7: 168.9 ps on 37 pins)
   * - electrical
     - pass: worst slew 297.1 ps against 320 ps, capacitance 17.9 fF
       against 23.04 fF
   * - lvs, drc
     - pass: no wire of the database missing from the GDS; the DRC deck on
       150 of 750 windows without a judged marker (C7: V1.M2.EN.2 33,738
       and the others)
   * - routing
     - open: 8 markers at 3 places, each between a net that the ECO routed
       again and one that its route session held: corner spacing on M4
       (``clock_eco_leaf_2_net`` and ``net439`` at 244.057 166.932 um), end
       of line on M3 (``_04128_`` and ``net6478`` at 13.257 124.090 um) and on
       M4 (``net6450`` and an SRAM read-data net at 190.616 134.556 um)
   * - rtl, equiv, gatesim, crossings, structure, size
     - pass (24 of 24 gate-level runs)
   * - power, ir
     - pass: 120.9 mW at TT on the workload, 96.5 mW of it in the SRAM
       macros; IR drop 1.40% on VDD and 1.50% on VSS
   * - lock, design, bench, coverage, mutants, goals, placement, grid, macros,
       parasitics, corners, sdc, constrained, exceptions
     - pass

The route sessions reported no marker at the three places, because they hold
every untouched net as special wiring, and their checker does not judge
end-of-line and corner spacing against it. ``drt::check_drc`` on the final
database, over boxes round the rerouted nets with every net regular, finds
exactly these 8 markers once the markers that name no rerouted net (29,
where a box edge cuts other nets) are left out. Commit fdf0435 ran that
check after each ECO round (``flow/eco_check.tcl``) and routed the nets that
it named again; run C10 showed that this moves the markers rather than
clearing them, and the check was taken out again
(``runs/c10_eco_route_check.rst``).

Own checks
----------

``make own-checks`` in parts and ``make own-checks-selftest`` on C8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on C8
   * - scan shift
     - pass: 32 chains of 546 to 547 flops, 17,491 flops, no wrong bit
   * - four-state run
     - pass: no X on 8 control outputs after reset
   * - hold buffers
     - pass: 3,073 buffers, 1.94% of cell area
   * - SLVT share
     - pass: 22.7% of 112,245 cells
   * - hold at TT
     - pass: func +12.1 ps, shift +16.1 ps
   * - clocks
     - fail: clk_core skew 88.0 ps at SS (limit 80); latest register
       340.9 ps, clk_pkt 0.6, 3.0 and 4.9 ps after clk_core, least SRAM lead
       56.4, 39.9 and 30.8 ps pass
   * - port timing
     - fail: 392 port sides more than 5 ps apart, up to 24.9 ps of setup
       (register port inputs at SS) and 23.2 ps of hold (``np_ready`` and
       the register port inputs at SS)
   * - bad inputs (own-checks-selftest)
     - every check fails on its bad input for the planted reason

The port-timing differences follow the 5% derate of the constraints, which
``write_timing_model`` leaves out of the models, on the inputs, and the
models' single, late clock-to-output on the outputs' hold; ``doc/integration.rst``
gives them by interface. The item is listed in ``signoff/pending`` as
``port_timing``.
