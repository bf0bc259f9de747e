Whole sign-off of run C2 (run S2)
=================================

Run S2 is the first whole ``signoff run`` of a routed design: every check in
one run, in modes ``func`` and ``shift`` at SS, TT and FF, on the final
database, netlist and GDS of run C2 (commit 40619b4, RTL of a995ada), with the
configuration of commit fca455a::

    signoff run signoff/rla.toml -j 8 --record --out build/signoff/whole_c2

It took 91 minutes, most of it in the RTL comparison (5,466 s). The run wrote
its 14 figures to ``runs/signoff.csv``.

Verdict
-------

The last line was::

    SIGNOFF FAIL rla (not signed off): 24 passed; failed: record; open: rtl, routing, slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed only because its pending row stood while the run itself wrote
the record; that row is removed. The four open checks fail on items that stand
in ``signoff/pending`` with these figures.

.. list-table:: Checks of run S2
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, mutants, goals
     - pass
     - line rate 39.81 Gb/s against 39.8; coverage and mutants as in run
       rtl-checks
   * - size, structure, equiv, crossings, placement, grid, macros, lvs
     - pass
     - crossings with ``signoff/rla.crossings.toml``
   * - drc
     - pass
     - 150 of 750 windows; 47,531 markers in 14 rules that stock blocks
       break too, not judged
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
     - 12 exceptions over 268 endpoints
   * - power, ir
     - pass
     - 118.6 mW; static drop with the supplies fed over the 43 M6 pin shapes
       of each rail
   * - gatesim
     - pass
     - 24 of 24
   * - slack
     - open
     - setup +58.0 ps at SS in func. Hold in func -29.2, -19.4 and -17.0 ps at
       SS, TT and FF, rst_pkt_n into its synchronizer (4, 4 and 22
       endpoints). Hold in shift -210.5, -169.6 and -155.5 ps at SS, TT and FF,
       the register port crossing from clk_reg into clk_core (66, 70 and 88
       endpoints). Output hold of scan_out[31] -0.03 and -13.9 ps at TT and
       FF in shift
   * - electrical
     - open
     - 32 pins over the 0.32 ns slew limit at SS in both modes, worst
       0.397 ns in slice 2; u_resequencer.cell657/Y at 23.19 to 23.3 fF
       against 23.04 fF
   * - routing
     - open
     - the two M4 spacing markers that the router left, where the corner
       pin of one context-state SRAM lies beside the next SRAM of its
       column; the check found no other marker
   * - rtl
     - open
     - 1,179 of 14,239 registers differ in next state, all behind registers
       without a partner, because synthesis names the flops by number (607 of
       14,957 in run S1, which paired registers differently)
   * - antenna, rebuilt, levels, faults, frozen
     - not applicable
     - no antenna rules in the kit; no committed view, hardened macro, fault
       or frozen start is listed

The routing check, which had not finished in run S1, found only the router's
own two markers, so the Lef58EolKeepOut markers of its early tile reports did
not stand.

What follows
------------

Each open check has a cause that run S1 or this run names: the reset pin and
the clk_reg tree for hold, global-route estimates for slew, the abutted
context-state SRAMs for the markers, and flop names for the RTL comparison.
Run E1 tried to mend the first two on this layout by an ECO, and run C3
carries the fixes into the flow.
