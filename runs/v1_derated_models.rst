Timing models that carry the derate (run V1)
============================================

Run V1 builds the hand-off views again from C11's final database (the same
``build/rla/final/rla.odb`` as C11's whole sign-off run) with the views stage of
commit 166cede (its bad inputs as of the commit after it), and runs the own checks and their bad inputs on them.

The problem
-----------

The own port-timing check failed on the views of C8, C9 and C11: the Liberty
models were optimistic against the extracted netlist at every corner, by up to
24.9 ps of setup (register port inputs at SS) and 23.2 ps of hold
(``np_ready`` at SS), with 392 port sides over the 5 ps tolerance. From C11's
check log::

    reg_inputs   slow      34        11423.7   11448.5    -24.9         -191.8    -171.4    -23.2
    FAIL slow reg_addr[15] setup: netlist 11423.7 ps, model 11448.5 ps, -24.9 ps apart (tolerance 5.0)
    FAIL slow np_ready hold: netlist -219.9 ps, model -196.7 ps, -23.2 ps apart (tolerance 5.0)

Two causes, both read from the paths:

- ``write_timing_model`` leaves ``set_timing_derate`` out on purpose
  (OpenROAD issue 4359), so the models carried none of the constraints' 5%
  on-chip-variation derate, and the top's derate does not reach a model's
  setup and hold arcs. The input differences are 5% of the data and clock
  paths that the arcs fold together.
- Each output has one clock-to-output arc, taken from max analysis, so min
  analysis at the top read the late arrival. At ``np_eop`` (SS) the netlist's
  min path arrives at 346.1 ps; a session with early-derated libraries for
  both analyses gives 349.2 ps in min analysis but 367.0 ps in max analysis,
  because max analysis takes the worst arc and slew at each pin (the clock
  gate's output slew is 23.6 ps in max and 20.8 ps in min).

The fix
-------

- ``flow/derate_liberty.py`` writes run-time copies of the kit's Liberty files
  (20 a corner) with their ``cell_rise`` and ``cell_fall`` values scaled by
  the constraints' factors: 0.95 early and 1.05 late, and 0.90 and 1.10 for the
  SRAM macros. Transitions and timing checks stay. The views stage reads the
  factors from the constraints and stops if one is missing.
- The model session of each corner reads the early copies for min analysis and
  the late ones for max, and writes the late model ``rla_<corner>.lib``.
- A second session of each corner reads the early copies for both analyses,
  writes a model whose delay arcs are early, and lists each output's max less
  min arrival in that session: 11.4 to 23.5 ps at SS, 7.7 to 17.4 ps at TT and
  5.6 to 13.9 ps at FF. ``flow/early_model.py`` writes the early model
  ``rla_<corner>_early.lib``: the late model's checks, with each output's delay
  tables from the second model lowered by that difference. It stops unless the
  two models agree line for line outside their values.
- The port-timing check reads the late model with ``read_liberty -max`` and
  the early one with ``-min``, and drops the derate on the model's side, since
  the models carry it. Its second bad input is a copy of the views whose slow
  early model is the late model.
- ``make signoff`` now builds the views beside the sign-off command, which
  reads the final database and not the views.

Trials
------

On C11's views, before the second session existed, the late model alone took
the input differences to at most 1.4 ps at SS, and the outputs' hold stayed
20.8 ps apart, which led to the early model.

Results
-------

``make views`` took 1,348 s for its eight sessions, beside run C12's tree
stage. ``make own-checks`` on C11's final database and these views: every
check passes, with the same figures as on C11 but port timing::

    group        corner ports  setup netlist     model  largest   hold netlist     model  largest
    lane_inputs  slow     176         2046.7    2047.6     -1.0         -196.9    -195.7     -1.2
    np_outputs   slow     148          623.6     626.0     -3.4          332.8     335.7     -3.3
    np_ready     slow       1          937.3     940.1     -2.8         -219.9    -218.5     -1.4
    reg_inputs   slow      34        11423.7   11424.1     -0.6         -191.8    -191.3     -0.8
    reg_outputs  slow      33        10962.7   10962.8     -0.3          344.6     344.8     -0.3
    np_outputs   fast     148          804.4     806.0     -3.5          214.7     217.6     -3.3
    PASS port timing: 392 ports within 5.0 ps at slow, typ, fast

The largest difference at any port and corner is 3.5 ps (NP link outputs,
setup at FF), against 24.9 ps before. Both bad inputs fail for their planted
reason: the slow model asking 30 ps less setup of ``np_ready`` (32.8 ps
apart), and the late model given as the slow early model (the outputs' hold
up to 52.9 ps apart, 181 ports over the tolerance).

What was not done
-----------------

- Net delays carry no derate in the models. Every remaining difference is in
  the models' favour; whether the nets are all of it was not measured.
- A chip that keeps its derate on its own cells has to give the block's
  library cell a factor of 1.0. The check drops every derate on a top with the
  block alone; the per-cell form was not tried.
