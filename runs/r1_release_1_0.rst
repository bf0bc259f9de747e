Release 1.0 (run R1)
====================

Release 1.0 is commit 242439f. Its ``make signoff`` from a clean checkout
with an empty build folder is run C13 (``c13_clean_checkout.rst``): every
stage, the sign-off command, the views and every own check with its bad
input, in 2 h 44 min 23 s, ending ``SIGNOFF PASS rla: 28 passed`` and exit 0.
The release run then read C13's build from a second checkout of 242439f,
standing beside the specification's lock so that the lock check could run,
with ``build`` a link to C13's folder::

    git clone /work/main release-242439f && cd release-242439f && git checkout 242439f
    ln -s /var/cache/rla-build-c13 build
    /usr/bin/time -v signoff run signoff/rla.toml --release -j 8 --out build/signoff/release_1.0

It took 34 min 56 s at 8 jobs and 13.8 GB resident at most, and ended::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_line_gbps=39.81 synth_cells=1.03e+05 die_area_um2=70570 core_area_um2=64926 cell_area_um2=15914 wire_length_um=1.039e+06 power_mw=120.9 period_ns=1.1764 setup_slack_ns=0.01934 hold_slack_ns=0.003146 timed_endpoints=75388 exceptions=12 excepted_endpoints=268 max_delays_ns=1.1764
    SIGNOFF PASS rla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives ``"release": true`` and no check left unrun. The lock
check, not applicable in C13's run, passed here (2 of 2 items). The other
checks gave C13's figures: setup +19.3 ps at SS in func, hold +12.4, +10.7
and +3.1 ps at SS, TT and FF in both modes, worst slew 297.1 ps and
capacitance 17.78 fF at SS, IR drop 1.40% on VDD and 1.50% on VSS, 120.9 mW
at TT on the workload, 0 routing markers, DRC on 150 of 750 windows and LVS
clean, 24 of 24 gate-level runs, mutants 28 of 30 and 17 of 20, coverage
100% and 100%, and the RTL comparison proving 17,504 of 17,514 registers.
Not applicable, with the command's reasons: ``frozen`` (the configuration
freezes nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no project fault is listed).

The views
---------

C13's ``make views`` (655 s, beside the sign-off command) wrote into
``build/rla/views``:

.. list-table:: Views of release 1.0
   :header-rows: 1

   * - File
     - Bytes
     - What
   * - ``rla.gds``
     - 172,412,894
     - the final layout, streamed from the final database
   * - ``rla.lef``
     - 78,633
     - abstract: outline, pins with their layers, obstructions (M1 to M4
       over the whole outline, the monitor keep-out included)
   * - ``rla.v``
     - 16,212,338
     - the final netlist
   * - ``rla_slow.lib``, ``rla_typ.lib``, ``rla_fast.lib``
     - 382,039; 381,333; 381,034
     - late timing models of mode func, one session a corner
   * - ``rla_slow_early.lib``, ``rla_typ_early.lib``, ``rla_fast_early.lib``
     - 382,045; 381,336; 381,037
     - early timing models for min analysis, one session a corner
   * - ``rla_slow.spef``, ``rla_typ.spef``, ``rla_fast.spef``
     - 205,503,071 each
     - parasitics of each corner (one set of RC rules serves all three)
   * - ``rla_func.sdc``, ``rla_shift.sdc``
     - 215,168; 209,491
     - the constraints of modes func and shift as signed off
   * - ``rla_model_slow.sdc`` and the typ and fast ones
     - 7,015 each
     - the constraints the models were written from, without
       ``set_driving_cell``

The own port-timing check passed on these views in C13: 392 ports within
5.0 ps at SS, TT and FF, the largest difference -3.5 ps, in the models'
favour. No view is committed.
