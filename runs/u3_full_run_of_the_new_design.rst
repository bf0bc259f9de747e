Full run of the new design from a clean checkout (run U3)
=========================================================

Run U3 is the first run of the design of runs U1 and U2 (the RTL freeze
dd730ae, with the small gates on their register trees) through every stage
to sign-off. It was meant as the clean-checkout run of release 1.1, so it
ran on commit 23d7982 in a fresh clone with an empty build folder::

    git clone /work/main clean-u3 && cd clean-u3
    mkdir /var/cache/rla-build-u3 && ln -s /var/cache/rla-build-u3 build
    /usr/bin/time -v make signoff

with the Makefile's own thread counts (4 a stage, 14 for detailed routing,
8 for the recheck, 8 jobs for the sign-off command). Sign-off failed on
one hold endpoint at FF, and the own clock check on clk_core's skew at SS,
so there is no release 1.1 yet (below).

Stages
------

.. list-table:: Stages of U3 (first 16 hex digits of each result's SHA-256)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
     - Figures
   * - synthesis
     - 255
     - a69c7491eed56a2a (``rla.v``)
     - 90,356 cells, 12,223.4 um2, as U1
   * - floorplan, power grid
     - 36, 183
     -
     -
   * - placement
     - 315
     - 09bf5697bf7227ad
     - 92,975 cells, 13,967.5 um2, 54.53%, as U1 (the same database)
   * - scan
     - 71
     - 4eb4849dbfad15a2
     -
   * - clock tree
     - 3,769
     - d7de2eb31b4c8d09
     - clk_core 256.8 to 323.4 ps at SS (skew 66.6), 3,244 hold buffers (2.21%), setup +17.5 ps, as U2; clk_line padded at its root by eight buffers, clk_reg by eleven, clk_pkt by two
   * - global route
     - 1,308
     - 2b3c15ed1faca352
     - overflow 0 after the extra iterations, 1,155,728 um of wire; setup +10.3 ps, hold +29.8 and +9.0 ps at SS and FF, as U2
   * - detailed route
     - 6,352
     - f75e3b6c0532cd9d
     - markers 20,021, 3,038, 2,197, 60, 8, 7, 7 and 0 after each iteration; peak 40.5 GB
   * - ECO
     - 2,738
     - b942d9c69d856924
     - 146 cells changed, 297 nets routed again, 0 markers; setup +21.2, +322.1 and +462.4 ps, hold +15.8, +8.9 and +3.3 ps at SS, TT and FF in the ECO's own timing
   * - recheck
     - 754
     - 76fb2e6c5ff5107f
     - 302 nets checked; 3 markers between nets, routed again; 0 in the second check, none on one net alone
   * - final
     - 818
     - baed099ccdfd004b (GDS bc9430ade354c117)
     -
   * - views
     - 1,256
     -
     - GDS, LEF, netlist, late and early Liberty models and SPEF for SS, TT and FF, SDC of func and shift

The stages took 16,599 s (4 h 37 min) to the final database, 07:14 to
12:05 by the clock, against 2 h 44 min for the whole of C13 on its
machine.

The ECO's clock round is the first ECO run of the pad procedure that the
tree stage now shares (``flow/clock_pads.tcl``). Extraction left clk_pkt
60 ps ahead of clk_core (226.2 against 286.0 ps at SS), and the round added
three pads at its root (288.9 ps); clk_line, padded in the tree stage, was
within 1 ps of clk_core after extraction and got none, where release 1.0's
ECO had placed all of clk_line's pads.

Sign-off
--------

``signoff run signoff/rla.toml`` (from ``make signoff``) failed the slack
check on one endpoint, in both modes at FF::

    fail hold/func/FF: -0.004513 ns (at least 0), scan_in[20] to u_resequencer.bundle_addr[4]$_DFF_P_/SI; 1 of 38097 endpoints miss
    fail hold/shift/FF: -0.004513 ns (at least 0), scan_in[20] to u_resequencer.bundle_addr[4]$_DFF_P_/SI; 1 of 38131 endpoints miss

The path runs from the chain input through the port buffer and two wire
buffers to the first flop of chain 20. Its input delay counts from the
clock arrival that stands for clk_core's mean (``at_mean_arrival`` in the
constraints): on the final database sign-off's report launches it from a
lane FIFO flop whose clock arrives at 181.5 ps at FF. The chain's flop is
clocked at 221.7 ps, 40 ps later, and the data arrive at 231.7 ps, 4.5 ps
short of the flop's hold time and the 10 ps of uncertainty. The ECO's own
timing gave the design +3.3 ps of hold at FF, so it timed this port
differently from sign-off; where the two differ was not examined in this
run. The
run ended::

    SIGNOFF FAIL rla (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compares the run's figures with ``runs/signoff.csv``,
which held release 1.0's; the new design's cell area, power, synthesized
cells and wire length differ by more than its 2%, as they should. The file
now holds U3's figures, taken from its ``report.json``. Every other check
passed: size, placement, structure, design, grid, crossings, equiv, lvs,
parasitics, electrical, corners, bench (18 of 18, 39.81 Gb/s), exceptions,
constrained, clocks, sdc, power, coverage, macros, ir, gatesim (24 of 24),
routing, drc, rtl, mutants and goals. Setup is +21.8 ps at SS.

.. list-table:: Power at the workload at TT and IR drop, sign-off runs
   :header-rows: 1

   * - Run
     - Total (mW)
     - SRAM macros (mW)
     - Logic (mW)
     - of which clock tree
     - IR drop
   * - C13, release 1.0
     - 120.9
     - 96.5
     - 24.4
     - not recorded
     - 1.40% VDD, 1.50% VSS
   * - U3
     - 117.08
     - 96.49
     - 20.59
     - 10.30
     - 1.50% (10.5 mV)

The logic's power fell by 3.8 mW (16%) with the new clock gates and the
smaller cells; the macros' is the same, as their views and the workload
are. (C13's logic figure is its total less its macros'.)

Own checks
----------

.. list-table:: Own checks on U3's final database and views
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - clocks, extracted
     - **fail**: clk_core skew 81.7 ps at SS (253.1 to 334.8 ps), 73.6 at TT, 71.1 at FF; latest clk_core register 334.8 ps; clk_pkt 1.1, 2.3 and 3.4 ps after clk_core at SS, TT and FF; SRAMs ahead of their registers by at least 74.1, 58.7 and 50.5 ps
     - skew at most 80 ps, insertion at most 350 ps, clk_pkt within 40 ps, SRAM lead at least 0
   * - hold buffers
     - pass: 3,428 buffers, 344.6 um2, 2.28% of 15,117.9 um2 of cells
     - 10%
   * - SLVT share
     - pass: 22.3% of 100,425 cells
     - 28%
   * - hold at TT, func and shift
     - pass: +8.8 ps in both
     - 0
   * - port timing of the Liberty models
     - pass: 392 ports within 3.1 ps of the extracted netlist at SS, TT and FF
     - 5 ps
   * - scan shift, final netlist
     - pass: 32 chains of 546 to 547 flops
     - no error
   * - four-state run
     - pass: no X on the control outputs after reset
     - no X

Skew rose from 66.6 ps on the tree stage's estimate to 81.7 ps extracted:
the latest registers moved from 323.4 to 334.8 ps and the earliest from
256.8 to 253.1 ps. The ECO's clock round checks clk_pkt, clk_line and
clk_reg against clk_core's mean and moves leaf drivers whose registers
arrive late, but it moved none here; release 1.0 needed that step to bring
clk_core from 88.0 to 69.0 ps (run C9).

What the two misses need
------------------------

Both are the ECO's to mend on U3's routed database, without a change of
RTL, placement or tree:

- the ECO's hold repair should read the port budgets from the same mean
  clock arrival as sign-off, on the database it writes, and keep a margin
  on the scan-chain inputs;
- its clock round should take clk_core's latest leaves back under the
  skew limit on extracted arrivals, as C9's driver moves did.

Then the ECO, recheck and final stages and the sign-off run follow from
the routed database (about 1 h 12 min and 45 min here), and a clean
checkout repeats the chain for the release.

The release run
---------------

``signoff run signoff/rla.toml --release -j 6`` started from a second
checkout of 23d7982 beside the specification's lock, on U3's build, as
soon as the final stage had finished. It had passed the lock check
(3 of 3 items) and eight other checks when the slack check's failure was
seen, and was stopped then, since a release needs every check to pass.
