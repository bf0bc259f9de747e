Detailed router memory (run M2)
===============================

Run C2's detailed route (``make route THREADS=11``) took 2 h 52 min and
reached 41.0 GB of resident memory by ``/usr/bin/time``, so nothing large
could run beside it. Run M2 reads that log and repeats the start of its first
pass, to find what the memory follows.

What the log shows
------------------

The router holds 3.0 GB after pin access and track assignment. The first pass
then grows it with the share of the die that it has routed, well before any
marker is counted, and the second pass adds the last 4 GB:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:34, memory = 12706.57 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:05:48, memory = 22714.08 (MB).
        Completing 30% with 5328 violations.
        elapsed time = 00:08:12, memory = 25953.21 (MB).
        Completing 100% with 18486 violations.
        elapsed time = 00:47:48, memory = 34563.12 (MB).
    [INFO DRT-0199]   Number of violations = 28573.
    [INFO DRT-0267] cpu time = 10:49:07, elapsed time = 01:03:11, memory = 36529.94 (MB), peak = 40027.66 (MB)

The 28,573 markers after the first pass are mostly M2 end-of-line keep-out
(8,955) and rechecks (5,491); at a few hundred bytes a marker they account for
no visible part of the memory. The router read 1,093,624 guides, one a net and
g-cell, for 104,190 nets.

Threads and allocator
---------------------

The first pass was started again on C2's global-route database with four
threads instead of eleven, once with the C library's allocator and once with
jemalloc (``LD_PRELOAD``), side by side and stopped at 10%:

.. list-table:: Memory at 10% of the first pass
   :header-rows: 1

   * - Threads
     - Allocator
     - Memory (GB)
     - Time to 10%
   * - 11 (run C2)
     - C library
     - 12.7
     - 2 min 34 s
   * - 4
     - jemalloc
     - 10.8
     - 6 min 16 s
   * - 4
     - C library
     - 11.4 at 8 min 37 s, before 10%
     - not reached when stopped

The thread count changes the memory by a tenth at most, and a second
allocator changes nothing, so the memory is neither per-thread work space nor
fragmentation. Since it grows with the share of the die routed, we take it
to be the router's own copy of the routed shapes and their region queries,
about 35 GB for 0.92 million um of wire and 1.1 million guides. The router's
source was not read to confirm this. Fewer threads only lengthen the run.

Decision
--------

The flow routes at 8 threads. On the 47 GB machine nothing that needs more
than about 6 GB runs beside a detailed route of this block, so a sign-off
group on an earlier layout gets its own window. Splitting the route by region
or lowering the guide count was not tried.
