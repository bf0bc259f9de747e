Leaf clock drivers moved to their registers (run C9)
====================================================

Run C9 repeats run C8 from C7's routed database (commit bcd4ba7 up to
detailed route) with the ECO of commit c216b21, which changes one thing: where
every load of a clock net with slow clock pins is such a pin, the ECO moves
the net's driver to the centre of those pins instead of adding a buffer
there. In C8 a buffer at the end of a 130 um wire had taken twelve slice-0
registers from about 300 to 334 ps at SS, and clk_core's skew to 88.0 ps
(``runs/c8_eco_clock_round_and_shift_hold.rst``). The run was built in a
checkout and build folder of its own, beside C8's sign-off run.

ECO
---

The stage took 3,551 s. The clock round moved the drivers of four leaf nets
(three of slice 0's ``s4_clk`` and one of slice 2's ``event_clk``, with 9,
12, 13 and 18 registers) and gave the four other nets a buffer for 1, 1, 2
and 8 of their pins. The rest repeated C8: the same pads, 110 hold buffers,
116 cells changed and 226 nets routed again, with no marker in any route
session::

    clocks     ECO pads clk_pkt 2 clk_line 7 clk_reg 0, leaf buffers 4, drivers moved 4
    clocks     17 cells new, moved or resized; 26 nets rerouted; 0 markers
    repaired   slow   setup     19.3 ps  hold     15.6 ps
    repaired   typ    setup    331.0 ps  hold     11.4 ps
    repaired   fast   setup    483.0 ps  hold      3.1 ps

Clocks
------

The finishing stage took 855 s. The own clock check on the final database
and its SPEF passes:

.. list-table:: Own clock check, SS (ps)
   :header-rows: 1

   * - Figure
     - C8
     - C9
     - Limit
   * - clk_core latest register
     - 340.9
     - 321.9
     - 350
   * - clk_core skew, SS / TT / FF
     - 88.0 / 76.0 / 68.8
     - 69.0 / 55.5 / 51.6
     - 80
   * - clk_pkt after clk_core, SS / TT / FF
     - 0.6 / 3.0 / 4.9
     - 0.5 / 3.1 / 4.9
     - 40
   * - Least SRAM lead, SS / TT / FF
     - 56.4 / 39.9 / 30.8
     - 56.4 / 39.9 / 30.8
     - 0

The latest clk_core registers are now the eight ``s5_state`` flops of
slice 0 behind a new write-gate leaf buffer, at 314 ps in the flow's report.

Whole sign-off run
------------------

One whole run in C9's checkout, with ``signoff/pending`` of commit 617c63a,
from which the rows rla:slack, rla:lvs and rla:rtl had gone::

    signoff run signoff/rla.toml -j 8 --record --out build/signoff/whole_c9

It took about 73 minutes (the RTL comparison the longest) and wrote its 14
figures to ``runs/signoff.csv``. The last line was::

    SIGNOFF OPEN rla (not signed off): 27 passed; open: routing;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Checks of the whole run on C9
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - pass: setup +19.3, +331.0 and +483.0 ps in func at SS, TT and FF,
       +4,311.6 ps in shift at SS; hold +11.5, +10.7 and +3.1 ps at SS, TT
       and FF in func, the same in shift
   * - clocks
     - pass: clock-pin slew at most 45.9 ps at TT
   * - electrical
     - pass: worst slew 297.1 ps against 320 ps, capacitance 17.8 fF
       against 23.04 fF at SS
   * - rtl
     - pass: 17,504 of 17,514 registers' next states proved equal to the
       RTL, the other 10 with no difference in 64 random runs of 20,000
       cycles; every clock, reset, output and macro input proved
   * - lvs, drc, gatesim, equiv, crossings, structure, size
     - pass
   * - power, ir
     - pass: 120.9 mW at TT on the workload, 96.5 mW of it in the SRAM
       macros; IR drop 1.40% on VDD and 1.50% on VSS
   * - routing
     - open: the 8 markers of C8 at its 3 places, the corner-spacing one now
       between the moved leaf net (``clknet_3_5__leaf`` of slice 0's
       ``s4_clk``) and ``net439``
   * - lock, design, bench, coverage, mutants, goals, placement, grid,
       macros, parasitics, corners, sdc, constrained, exceptions
     - pass

Own checks
----------

``make own-checks`` and ``make own-checks-selftest`` in C9's checkout: scan
shift, four-state run, clocks, hold buffers (3,079, 1.94%), SLVT share
(22.7%) and hold at TT (func +11.4 ps, shift +16.1 ps) pass; port timing
fails as on C8, with the same figures to the tenth of a picosecond; every
check fails on its bad input.

C9's stage results were copied into the main build folder afterwards, since
the flow of the main checkout is C9's from the ECO on.
