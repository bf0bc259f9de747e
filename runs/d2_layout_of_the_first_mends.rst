Layout of the first round of mends (run D2)
===========================================

Run D2 takes commit 83da364, the first round of mends of the defects at the
ports (run D1), through every stage in a fresh clone with an empty build
folder, with the ECO's clock round of commit 2199f61 added before the ECO
started. It was meant to show, ahead of the layout of all the mends, whether
the flow still closes with them and whether the ECO mends U3's skew miss::

    git clone /work/main d2 && cd d2 && ln -s /var/cache/d2-build build
    make route                        # Makefile thread counts
    git pull --ff-only ... 2199f61    # flow/eco.tcl and flow/eco_common.tcl only
    make signoff

It ran beside simulations of the second round, which slowed the clock tree
and detailed routing against run U3. The run was stopped in the ECO stage,
so the recheck, final stage, views and sign-off were not reached.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - synthesis, floorplan, power grid
     - 420, 44, 259
     -
   * - placement
     - 367
     - 97,072 cells, 14,640.9 um2, 55.57%; clk_core setup +17.4 ps
   * - scan
     - 72
     -
   * - clock tree
     - 5,043
     - clk_core 253.8 to 324.0 ps at SS (skew 70.2), 3,809 hold buffers (2.47%), setup +3.2 ps; 103,771 cells, 57.23%
   * - global route
     - 1,748
     - overflow 0, 1,211,341 um of wire; setup +17.2 ps, hold +21.4 and +8.9 ps at SS and FF
   * - detailed route
     - 8,309
     - markers 31,807, 4,303, 2,878, 126, 1, 1 and 0 after each iteration; peak 41.8 GB
   * - ECO, clock round
     - not finished
     - on extracted parasitics before repair: setup +18.9 ps at SS, hold -7.8, -8.8 and -10.0 ps at SS, TT and FF; clk_pkt padded by one buffer (27.3 to 9.3 ps behind clk_core); 34 leaf drivers moved and 5 leaf buffers for clock pins over 50 ps of slew; no clk_core register more than 72 ps ahead of the latest, so no skew buffer

Clock skew
----------

Run U3's sign-off missed clk_core's skew at SS (81.7 ps extracted against
the tree stage's 66.6 ps estimate). Commit 2199f61 gives the ECO's clock
round a step that moves the registers of each clock net with a register more
than 72 ps ahead of the latest behind a delay buffer (BUFx2 in SLVT, then RVT,
then HB1xp67), the first that brings them within the target without making
any of them the latest. The earliest registers are small groups behind
their own clock gates (the slices' page records, three flops a gate). On
D2's global-route database with its estimated parasitics the step, run by
hand with a target of 64 ps, took clk_core from 262.0-333.6 to 269.6-333.6 ps
with 15 buffers. In the ECO on D2's extracted parasitics no register was
more than 72 ps ahead, so the step added nothing, and whether the final
extraction stays within 80 ps is not known.

Not run: the rest of the ECO, the recheck, the final stage, views, the own
checks, the crossing check of the narrowed register-port entries and
sign-off. The second round of mends (run D3) was not laid out.
