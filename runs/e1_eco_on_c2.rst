ECO on the routed database of run C2 (run E1)
=============================================

Run E1 tried to mend the hold, slew and clock misses of runs S1 and S2 on the
routed database of run C2, without a new route, by the stage ``make eco``
(``flow/eco.tcl`` with ``flow/eco_common.tcl`` as of commit 7dd039a, eight
threads). It did not finish: its detailed routing was stopped in the first
pass. The stage stays in the repository, outside the chain to the final
database, and its figures below decided what run C3 changes in the flow.

What the stage does
-------------------

1. Records every cell's master and place and every net's pins, and starts
   incremental global routing.
2. Clock roots, compared on placement estimates: a BUFx12f at the clk_core
   pin, clk_pkt root pad buffers taken out until clk_pkt trails clk_core by
   less than 10 ps, and BUFx4 pad buffers at the clk_reg root until clk_reg
   arrives with clk_core's mean.
3. Extraction of the untouched nets (the edited clock nets keep their
   estimates), then ``repair_design`` with 15% slew and capacitance margins,
   ``repair_timing -hold`` with a 15 ps margin at SS, TT and FF, and setup
   repair if needed.
4. Legalization with every untouched cell locked, then incremental global
   routing and detailed routing of the nets whose pins changed or moved,
   with the two nets of the router markers.

Figures
-------

Clock roots, mean arrival at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - Step
     - clk_core
     - clk_pkt
     - clk_reg
   * - routed database of C2
     - 358.1
     - 371.2
     - 77.6
   * - root buffer BUFx4, BUFx8, BUFx12f, BUFx16f at the clk_core pin
     - 324.4, 311.0, 306.8, 307.4
     -
     -
   * - BUFx12f kept; clk_pkt 6 to 3 root pads; clk_reg 12 pads
     - 306.8
     - 307.6
     - 306.1

The first clk_reg pad added 2.4 ps, since it also took the long root wire
off the port; the next eleven added 20.5 ps each. On extracted parasitics of
the untouched nets, before repair, setup was +58.0 ps at SS and hold -20.6,
-12.1 and -10.5 ps at SS, TT and FF in the flow's mode, with the 32 slew
misses of run S2. Repair then gave:

.. list-table::
   :header-rows: 1

   * - Repair
     - Change
     - Result
   * - ``repair_design``
     - 72 cells resized, 204 buffers
     - no slew or capacitance miss
   * - ``repair_timing -hold``, 15 ps margin
     - 3,069 buffers, +1.4% cell area
     - hold +20.0, +19.5 and +15.0 ps at SS, TT and FF; setup +58.0 ps
   * - legalization
     - 7,397 cells new or moved, at most 19.0 um
     - 14,497 nets to route again

Why it stopped
--------------

The router's first pass worked over the whole block, not over the 14,497
nets alone::

    Completing 10% with 0 violations.        elapsed time = 00:06:11, memory = 24364.90 (MB).
    Completing 20% with 0 violations.        elapsed time = 00:14:17, memory = 41232.39 (MB).
    Completing 30% with 1359081 violations.  elapsed time = 00:18:16, memory = 45505.11 (MB).

The full route of run C2 had 5,328 markers at the same point of its first
pass and peaked at 41 GB. Here the session also held three corners of
Liberty and the extracted parasitics, and at 45.5 GB of the machine's 47 GB
the run was stopped. Why the kept wires and the new routes met in over a
million markers was not established. A first try, with the clock roots as a
stage of their own, was stopped at 10% of the same pass after 8 minutes,
since two such routes would not fit in the session.

Decision
--------

- The clock-root changes go into the tree stage (``flow/cts.tcl``) of run C3,
  where they cost no routing.
- Global routing repairs with wider margins (hold 20 ps instead of 5, slew
  25%), since its estimates read the worst hold 38 ps and slew up to a
  quarter better than extraction.
- An ECO with thousands of buffers needs its detailed routing in a session
  of its own, with the held wires protected, before the stage can join the
  chain. That is open.

Why the router worked over the whole block
------------------------------------------

The stage's own log, read again later, shows the router handed the whole
design rather than the 14,497 nets that the ECO had touched:

::

    7397 cells new, moved or resized; 14497 nets to route again
    [INFO DRT-0157] Number of guides:     1134257
    [INFO DRT-0184] Done with 520292 vertical wires in 11 frboxes and 379799 horizontal wires in 9 frboxes.

Run C2's full route read 1,093,624 guides and assigned 500,023 and 366,434
wires on the same step. Ending the incremental global route leaves a
guide for every net, and the detailed router took every net that has one, so
each net was routed again over its own kept wires. The changes also
lay everywhere: 3,069 hold buffers at endpoints across the block and 7,397
cells moved or resized left no routing window clean. Both have to change
before the stage runs again. The flow now gives the endpoints their hold
margin before routing (run M1), so that an ECO has tens of cells, not
thousands. The router must then see only the touched nets: the other nets
held as special wires in a scratch session, or the guides of untouched nets
dropped before detailed routing. Neither has been tried yet.
