Layout of all the mends (run D4)
================================

Run D4 takes the RTL of both rounds of mends of the defects at the ports and
the resequencer's release queue of 64 head pages (commit 21f7405) through
every stage in a fresh clone, from commit abfe7a3, whose later commits change
only the testbench and documents::

    git clone -b case2 /work/main d5 && cd d5 && ln -s /var/cache/d5-build build
    make signoff RECORD=--record      # Makefile thread counts

The tree stage is the first with the hold-buffer report that walks the nets
(flow/hold_report.tcl). It took 50 min, against 84 min in run D2, most of the
rest being hold repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis, floorplan, power grid
     - 470, 38, 188
     -
   * - placement
     - 412
     - 102,707 cells, 15,404.0 um2, 56.74%; clk_core setup +23.9 ps, TNS 0
   * - scan
     - 97
     -
   * - clock tree
     - 3,025
     - clk_core 284.8 to 353.3 ps at SS (skew 68.6), 185.9 to 243.7 at FF; 3,935 hold buffers (2.42%); setup +19.7 ps, hold +11.9 ps after repair; 109,880 cells, 16,583.1 um2, 58.56%
   * - global route
     - 1,890
     - overflow 0 after 2 extra iterations, 1,280,545 um of wire; before repair setup -25.0 ps (224 endpoints), hold -2.3 ps; after repair setup +8.0 ps at SS, hold +32.4 and +9.0 ps at SS and FF
   * - detailed route
     - 12,118
     - markers 34,463, 4,537, 2,956, 73, 5, 5 and 0 after each iteration; 1,054,018 um of wire; peak 42.5 GB
   * - ECO
     - stopped in its last route session, after 2 h 40 min
     - on extracted parasitics before repair: setup +5.3, +285.1 and +396.2 ps, hold +4.8, +2.3 and -7.8 ps at SS, TT and FF; clk_core mean arrival 304.8 ps at SS against the tree's estimate of 320.5; clock round: one pad buffer at the clk_pkt root (clk_core ahead by 24.2 ps, then 6.3 ps), 16 leaf buffers and 35 gate moves; after repair (estimated on the repaired nets): setup +5.3, +285.1 and +396.2 ps, hold +6.9, +5.9 and +3.1 ps, 74 hold buffers, no slew or capacitance violation

Detailed routing took 3 h 19 min at 14 threads, against 49 min in run C13
and 2 h 18 min in run D2, which ran beside simulations. Two testbench compiles and simulations of 3 threads ran
beside it here too, so the machine held 17 threads for 15 cores through
most of it; how much of the time that cost was not measured.

The tree stage's estimate puts the latest clk_core register at 353.3 ps at
SS, over the 350 ps that the own clock check allows after extraction; the
ECO's clock round and the final extraction decide it.

The CI steps that read the placed and stitched databases were run on D4's
own: the early sign-off run (placement, exceptions, constrained, sdc: 4
passed), ``make floorplan-check`` (passed) and ``make scan-check``. The scan
check passed on the database, but its bad input no longer failed: the slew
buffer after the last flop of the chain chosen to end at the synchronizer
also drove that flop's functional loads, so the swap gave the synchronizer a
second capture flop and it no longer read as a first stage. Commit 0a5b82d
swaps only where the repeaters carry the chain alone, and the bad input then
fails as planted on D4's database and on CI's of ebe0d3f.

The ECO was later restarted from the routed database and
stopped in its last route session, to leave the machine's memory to the
detailed routing of run D6, whose RTL carries every mend of D4 and the mends
after it. D4 is therefore not taken further.

Not run: the end of the ECO, the recheck, the final stage, views, the own
checks, the crossing check of the narrowed register-port entries and
sign-off.
