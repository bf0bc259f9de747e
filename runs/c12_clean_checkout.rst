make signoff from a clean checkout (run C12)
============================================

Run C12 is the closure run of issue 9's done criterion: one ``make signoff``
from a clean checkout with an empty build folder. It was started in a fresh
clone of commit 7996851 whose ``build`` is a link to a new, empty folder
outside the checkout::

    git clone /work/main clean-7996851 && cd clean-7996851
    mkdir /var/cache/rla-build-clean && ln -s /var/cache/rla-build-clean build
    /usr/bin/time -v make signoff

with the Makefile's own thread counts: 4 for every stage but detailed routing
(14) and the recheck (8), and 8 jobs for the sign-off command.

A first start, at commit fa47b8b
--------------------------------

The first start ran synthesis to scan at 14 threads, not 4::

    ==> build/rla/logs/place.log <==
    [INFO ORD-0030] Using 14 thread(s).

GNU make hands a target's variables to its prerequisites, so the route
stage's ``THREADS = $(ROUTE_THREADS)`` reached every stage before it when the
route was built as a prerequisite of a later target, as in ``make signoff``.
Run C7 had built its stages one target at a time and never met this. The
placement database then differed from C7's, and the run was stopped in the
scan stage. Commit 7996851 makes the route's and the recheck's thread counts
``private``, and ``make -n views`` on an empty folder then shows 4 threads
for every stage but those two.

The stages
----------

Each stage's result was compared with the same file of C11's chain in the
main build folder (C7's stages up to the route), by SHA-256:

.. list-table:: Stages of C12 against C7's chain
   :header-rows: 1

   * - Stage
     - Time, C12 (s)
     - Time, C7 (s)
     - Result equal to C7's
   * - synthesis
     - 446
     - 409
     - yes (``rla.v``)
   * - floorplan
     - 42
     - 28
     - yes
   * - power grid
     - 162
     - 129
     - yes
   * - placement
     - 363
     - 293
     - no, see below
   * - scan
     - 70
     - 61
     - yes, database and ``chains.json``
   * - clock tree
     - 3,360
     - 3,322
     - yes
   * - global route
     - 1,462
     - 1,419
     - yes
   * - detailed route
     - 8,667
     - 10,696
     - yes

The stages before the route shared the machine with run V1's views and own
checks and with a CI run, which explains their longer times. The detailed
route ran alone; its markers after each pass were C7's (31,014, 4,236, 2,728,
97, 5, 5 and 0), and the router's last line was::

    [INFO DRT-0267] cpu time = 28:13:57, elapsed time = 02:22:08, memory = 37362.84 (MB), peak = 42217.64 (MB)

against C7's 33:36:42 of CPU time and 2:55:38 elapsed for the same result.
Why C7's route took half an hour longer was not examined.

The placement database differs in its bytes from C7's at the same thread
count, while the scan stage, which reads it, writes a database equal to C7's;
what differs inside it was not examined. Every later stage that ran gave C7's
database byte for byte, so at a fixed thread count the chain repeats from a
clean checkout.

Where the run stopped
---------------------

The ECO stage started on the route's database and was ended, unfinished, by
a stop of the machine's work that ends every run; no ECO database was
written. The rest of the chain (the ECO, the recheck, the final stage, the
sign-off command with the views beside it, and the own checks beside their
bad inputs) is about three hours by C11's times. The build folder outside the
checkout was meant to let ``make signoff`` in a new clean checkout take up
from the first stage whose inputs' content was not yet built, but the machine
was replaced before the next start and the folder was lost with it. No
figure of sign-off comes from C12. Run C13 (``c13_clean_checkout.rst``)
starts again from an empty build folder.
