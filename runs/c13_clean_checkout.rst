make signoff from a clean checkout (run C13)
============================================

Run C13 is the closure run of the done criterion: one ``make signoff`` from a
clean checkout with an empty build folder. It ran in a fresh clone of commit
242439f on a machine that had been replaced since run C12, so that no build
folder of an earlier run was left::

    git clone /work/main clean-242439f && cd clean-242439f
    mkdir /var/cache/rla-build-c13 && ln -s /var/cache/rla-build-c13 build
    /usr/bin/time -v make signoff

with the Makefile's own thread counts: 4 for every stage but detailed routing
(14) and the recheck (8), and 8 jobs for the sign-off command. Commit 242439f
differs from C12's 7996851 in the views stage (run V1), in the own
port-timing check and its bad inputs, and in the ``signoff`` target, which now
runs the sign-off command in the background while the views are built and
the own checks run beside their bad inputs. No stage up to the final database
changed.

A first start at commit 3d3448e was stopped in synthesis after seven minutes,
to start again with the ``signoff`` target of 242439f; its folder was removed.

The stages
----------

Every stage ran once, in order, from the empty folder. The run took
2 h 44 min 23 s of wall-clock time and peaked at 42.8 GB resident (the
detailed route), against about seven hours for the same chain on the
machine of runs C7 to C12 (C12's stage times below, with background load in
its early stages). The first 16 hex digits of each result's SHA-256 are
given so that a later run can be compared with this one.

.. list-table:: Stages of C13
   :header-rows: 1

   * - Stage
     - Time, C13 (s)
     - Time, C12 (s)
     - Result, SHA-256 (first 16)
     - Against the chain of C7 and C11
   * - synthesis
     - 211
     - 446
     - a6c15ab92d5dd8b1 (``rla.v``)
     - 102,997 cells, as recorded
   * - floorplan
     - 18
     - 42
     -
     -
   * - power grid
     - 77
     - 162
     -
     -
   * - placement
     - 176
     - 363
     - e6b425ebcc2fb785
     - 105,263 cells, 55.87%, +24.7 ps at SS, as C6 and C7
   * - scan
     - 34
     - 70
     - d5a424f188ede459
     -
   * - clock tree
     - 1,414
     - 3,360
     - d03fe403f8416fab
     -
   * - global route
     - 550
     - 1,462
     - ad58ec4a0d425ef5
     - 1,257,396 um of wire, as C7
   * - detailed route
     - 3,006
     - 8,667
     - b0430813d5658096
     - equal to C12's database, itself equal to C7's; markers 31,014,
       4,236, 2,728, 97, 5, 5 and 0, as C7
   * - ECO
     - 1,448
     - not reached
     - 6f84ef423f71865d
     - 116 cells changed, 226 nets routed again, 0 markers; +19.3, +331.0
       and +483.0 ps of setup and +15.6, +11.4 and +3.1 ps of hold at SS,
       TT and FF, as C11
   * - recheck
     - 372
     - not reached
     - 25d693fc70ebf038
     - 8 markers between nets on 3 nets, routed again; 0 in the second
       check; 17 on one net alone left listed, as C11
   * - final
     - 395
     - not reached
     - 76131131c2612ef9 (GDS 652f86c665a3a1c8)
     -

The router's last line::

    [INFO DRT-0267] cpu time = 09:33:42, elapsed time = 00:49:01, memory = 37179.80 (MB), peak = 41798.90 (MB)

The layout picture drawn from C13's GDS by ``scripts/gds_picture.py`` is
equal byte for byte to ``runs/route.png``, drawn from C11's, so the picture
stands for both.

The replaced machine reports OpenROAD 26Q2 and Yosys 0.69. The earlier
machine's versions were not recorded, but every result that could be compared
is equal, and every stage ran two to three times faster; why was not
examined.

The sign-off command
--------------------

The command ran in the background from the final database while the views
were built (655 s) and the own checks ran beside their bad inputs. It took
2,148 s at 8 jobs, the RTL comparison last, and ended::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_gbps=39.81 synth_cells=1.03e+05 die_area_um2=70570 core_area_um2=64926 cell_area_um2=15914 wire_length_um=1.039e+06 power_mw=120.9 period_ns=1.1764 setup_slack_ns=0.01934 hold_slack_ns=0.003146 timed_endpoints=75388 exceptions=12 excepted_endpoints=268 max_delays_ns=1.1764
    SIGNOFF PASS rla: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable here because the clean checkout stood in a folder
with no copy of the specification's lock beside it; the release run
(``r1_release_1_0.rst``) compared the lock and passed it. Every figure equals
C11's: setup +19.34 ps at SS in func, hold +12.4, +10.7 and +3.1 ps at SS, TT
and FF in both modes, shift setup +4,311.6 ps, worst slew 297.1 ps and
capacitance 17.78 fF at SS, clock-pin slew 45.9 ps at TT, IR drop 1.40% on
VDD and 1.50% on VSS, 120.9 mW at TT on the workload, DRC on 150 of 750
windows and LVS clean, 24 of 24 gate-level runs, and the RTL comparison
proving 17,504 of 17,514 registers, with 0 differences in 64 random runs.

The own checks
--------------

Every own check passed, and each failed on its bad input (``make
own-checks-selftest`` exited 0), with C11's and V1's figures:

- scan shift through 32 chains of 546 to 547 flops, 0 wrong bits;
- four-state run, no X on 8 control outputs after reset;
- clocks: latest clk_core register 321.9 ps at SS (the check's 334.1 ps is
  clk_pkt's latest), clk_core skew 69.0, 55.5 and 51.6 ps at SS, TT and FF,
  clk_pkt 0.5, 3.1 and 4.9 ps after clk_core, SRAM lead at least 56.4,
  39.9 and 30.8 ps;
- hold buffers 1.94% of cell area (3,079);
- SLVT 22.7% of 112,247 cells;
- hold at TT +11.4 ps in func and +16.1 ps in shift;
- port timing: 392 ports within 5.0 ps, the largest difference -3.5 ps
  (np_outputs setup at FF).

``make signoff`` exited 0.
