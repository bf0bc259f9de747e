Routing only what an ECO touched (run E2)
=========================================

Run E1 showed that the detailed router, handed C2's routed database after an
incremental global route, took a guide for every net and routed every net
again over its own wires. Run E2 found how to route the touched nets alone,
on a copy of C2's routed database (104,192 nets) with two test edits: 160
hold buffers ahead of the worst hold endpoints (320 nets to route) and 20
buffers (40 nets).

First try: guides of the touched nets only
------------------------------------------

After ``global_route -end_incremental`` the guides of every untouched net
were cleared (``clearGuides``). Track assignment then saw only the touched
nets, but the first pass still went over the whole die, as slowly as a full
route:

::

    [INFO DRT-0184] Done with 876 vertical wires in 11 frboxes and 663 horizontal wires in 9 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:09:29, memory = 17162.22 (MB).

The router visits every routing window that holds a regular net with wires
or guides, so a routed block is all windows whatever the guides say. It has
no option to limit its region.

The stage as it now stands
--------------------------

The touched nets are routed in sessions of their own
(``flow/eco_route.tcl``), which read the database without Liberty or
parasitics. Every untouched net is made special there, its own shapes copied
one for one as special wires, its guides cleared and its pins let go, so the
router takes it as fixed shapes and skips every window without a net to
route. The new wiring of the touched nets goes back to the ECO session as
wire-encoder commands. The touched nets go to the sessions in groups, west to
east, that reach at most 120 routing windows of 7 by 7 g-cells, because each
window costs about 45 MB until the end of the router's pass.

Things that failed on the way:

- Holding the nets inside the ECO's timing session, which already held 5.3 GB,
  ran out of memory at 40% of the first pass.
- The router, writing pin access back for special nets, crashed in
  ``odb::dbITerm::setAccessPoint`` (signal 11); the held nets' pins are
  therefore disconnected in the route session.
- ``MALLOC_ARENA_MAX=1`` gave the same memory (6.05 against 6.07 GB at 40% of
  the pass), and held nets typed as ground left as many markers (91 against
  89).

Results
-------

At four threads, with other runs loading the machine:

.. list-table::
   :header-rows: 1

   * - Edit
     - Route sessions, wall time and peak memory
     - Markers
     - Untouched nets identical
   * - 20 buffers, 40 nets
     - 8 min 50 s at 7.3 GB, 5 min 23 s at 5.0 GB
     - 0
     - 104,170 of 104,170
   * - 160 buffers, 320 nets
     - 9 min 7 s at 8.5 GB, 11 min 40 s at 8.6 GB, 2 min 18 s at 4.0 GB
     - 0
     - 104,030 of 104,030

Every net is connected after the splice (``design_is_routed``), each
untouched net's DEF entry is the same as in C2, their wire length is
unchanged at 912,105.2 um, and the supply wiring is unchanged. Holding the
block costs 30 to 50 s a session and the splice under 0.1 s.

Not yet run: the whole stage on a routed database of the current RLA, the
wiring writer's paths for new block vias, junctions and non-default rules
(the router wrote none of these in the tests), and the stage beside a
detailed route, where a group limit of about 60 windows would keep each
session near 6 GB.

Decision
--------

``make eco`` is now in the chain between detailed routing and the final
database, with the route sessions above, margins of 3 ps of hold and 5% of
slew and capacitance on extracted parasitics, and a stop when it would
change more than 1,000 cells.
