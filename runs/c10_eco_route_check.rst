ECO route checked with every net regular (run C10, stopped)
===========================================================

Run C10 tried the ECO of commit fdf0435 on C7's routed database (bcd4ba7 up
to detailed route), in a checkout and build folder of its own. That ECO added
a check session after each round's route (``flow/eco_check.tcl`` at
fdf0435): ``drt::check_drc`` over boxes round the rerouted nets, 1 um wide,
in a session where every net is regular, counting only markers that name a
rerouted net, and a new route of the nets that a marker names.

On C8's final database the check found exactly the 8 markers of C8's sign-off
routing check, at its 3 places, and 29 more on other nets only, where a box
edge cuts through wiring (76 s for 5 nets).

In C10 the clock round's check then went round in a circle::

    ECO check 1: 1 markers on 2 nets
    ECO route session 3, attempt 1: 2 nets, 0 markers, 0 held nets among them
    ECO check 2: 1 markers on 2 nets
    ECO route session 4, attempt 1: 2 nets, 0 markers, 0 held nets among them
    Error: eco.tcl, 155 the ECO's check session 3 failed

The first marker was corner spacing on M4 between ``net439``, a long M4
signal wire at y 166.92 um, and the moved leaf net of slice 0 (at
244.045 um, C8's place). Routed again with its neighbour, ``net439`` met
another held net (``net1365``, at 149.778 um) in the same way, since the
route session holds every other net as special wiring and does not judge
corner spacing against it. The third check session, whose boxes round the
long clock nets cover much of the die, reached 26 GB while C9's sign-off run
shared the machine, and was killed for memory. Each check took 244 to 296 s.

The check finds what the sign-off routing check finds, but routing the named
nets again in sessions that hold the rest does not clear the markers, so the
stage is taken back out of the flow. A fix has to let the route session see
the neighbours' spacing, for example by routing a marker's nets in a session
that keeps the nets around them regular and guided.
