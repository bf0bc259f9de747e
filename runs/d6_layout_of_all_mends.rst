Layout of all the mends (run D6)
================================

Run D6 takes the RTL freeze ae4ac77 through every stage in a fresh clone.
Beside the mends of run D4 it holds the page budget of open plain pages that
falls as member pages grow and keeps 8, the pages that keep taking lines at
the budget, the release queue of 128 head pages and the context sweep that
passes over a held bit-mode page at any page count::

    git clone -b rtl33 /work/main d6 && cd d6 && ln -s /var/cache/d6-build build
    make groute && make route      # Makefile thread counts

A first detailed routing was stopped in its first iteration. The clone was
then brought to main (a3178fc, then da4eda3, whose later commits change no
stage input, so every stage hash stayed) and ``make finish`` started again
from the global-route database: detailed routing at 14 threads, then the ECO
at 8 (``ECO_THREADS`` of da4eda3).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis, floorplan, power grid
     - 430, 36, 209
     - 15,257.1 um2 of cells with scan flops, 56.51% at floorplan (D4: 14,902.2, 55.97%)
   * - placement
     - 401
     - 105,233 cells, 15,806.7 um2, 57.36%; clk_core setup +25.9 ps, TNS 0
   * - scan
     - 79
     -
   * - clock tree
     - 2,285
     - clk_core 283.2 to 356.4 ps at SS (skew 73.2), 185.3 to 243.4 at FF; 4,260 hold buffers (2.55%); setup +18.5 ps, hold +11.9 ps after repair; 112,913 cells, 17,065.9 um2, 59.30%
   * - global route
     - 1,479
     - overflow 0 after 2 extra iterations, 1,318,168 um of wire; hold -8.0 ps before repair; after repair setup +8.7 ps at SS, hold +22.5 and +8.5 ps at SS and FF
   * - detailed route
     - 20,691
     - markers 36,736, 5,381, 3,587, 91, 9, 9 and 0 after each iteration; 1,087,325 um of wire; antenna check 0 nets, 0 pins; peak 42.0 GB; nothing else ran beside it
   * - ECO
     - started at 8 threads, stopped by the end of the working session
     -

The release queue's 64 further entries and the budget's compare add 355 um2
at synthesis, 0.54 points of utilization. The tree's estimate of the latest
clk_core register, 356.4 ps at SS, is again over the 350 ps of the own clock
check; on D4's routed database extraction put clk_core's mean arrival 15.7 ps
below the tree's estimate, and only D6's own extraction decides it.

Detailed routing took 5 h 45 min with nothing beside it, against 3 h 19 min
in D4 (beside two simulations) and 49 min in C13 on the earlier machine. The
load average stayed near 6 for 14 threads: most of the time went in the
tails of the first three iterations (about 1 h 30 min for the second, 50 min
for the third) and 25 min for the last 9 markers, where few windows are left
to share out. The cause of the longer tails against D4 was not looked into.

The routed database stays in the run's build folder, so the ECO starts
again from it (``make finish``, then ``make signoff RECORD=--record``).

Not run yet: the ECO, the recheck, the final stage, views, the own checks,
the crossing check of the narrowed register-port entries and sign-off.
