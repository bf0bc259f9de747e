Clock gates for the enable banks and logic mapped for area (run U1)
===================================================================

Run U1 is the first attempt at taking release 1.0 back to 53% utilization
on its fixed outline. It makes the two largest changes of the budget in
`a1_area_of_release_1_0.rst` together: the register banks that load under an
enable get a clock gate in place of their feedback multiplexers, and every
unit's logic is mapped for area within a delay target. No function changes.

Changes
-------

RTL. Each bank below loads through a clock gate of its own (the
``clock_gate`` wrapper, with ``scan_en`` as its test enable), so that its
flops take the write data straight into D:

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops a gate
   * - member page record of a slice (``g_record[p]``: registered, first, mark)
     - 4 x 128
     - 3
   * - plain-queue entry of the page store (``g_entry[i].stored``)
     - 4 x 32
     - 7
   * - resequencer queue group, release and walk queues (pages and tag)
     - 3 + 2
     - 37 and 45
   * - fetch-queue entry of the output reader
     - 4
     - 30
   * - write word of the bundle state macro
     - 1
     - 64

The locked testbench passes on the new RTL (12 runs, 39.81 Gb/s), as do the
sign-off groups design, coverage (100% line and branch) and mutants, and the
equivalence, crossings and structure checks on the synthesized netlist.

Synthesis. Release 1.0 maps every unit with ABC's delay script: four
rounds of balancing and delay mapping, then buffering and upsizing. The
units are now mapped with ``&dch -f; &nf -D 900``, which recovers area on
every path that meets 900 ps, and keep the same buffering and sizing
(``flow/synth.tcl``, ``abc_area_units`` in ``flow/settings/synth.tcl``). The
900 ps target leaves 276 ps of the 1,176 ps period for clock-to-output,
setup, uncertainty and the wires.

Trial syntheses chose the script (all from the same RTL of release 1.0):

.. list-table:: Trial mappings, cell area in um2
   :header-rows: 1

   * - Mapping of the units
     - Synthesis
     - Placed
     - clk_core setup at placement (ps)
   * - delay script (release 1.0)
     - 13,153.4
     - 14,835.8
     - +24.7
   * - area within 900 ps, with sizing, slices by the delay script
     - 12,784.9
     - 14,484.1
     - +15.8
   * - area within 900 ps, with sizing, every unit
     - 12,674.6
     - 14,425.7
     - +28.4
   * - area only (``&nf -a``), no buffering or sizing
     - 12,104.0
     - 14,502.1
     - +18.4

Mapping for area with no buffering saves 1,050 um2 at synthesis, but the
placement then adds 1,106 um2 of repair buffers (3,831 for slew alone), so
the sizing stays. On the new RTL, the area-only script with buffering but
no upsizing came out 21 um2 smaller when placed than the chosen one, with
3.3 ps less setup slack, which is no reason to change.

Results
-------

.. list-table:: Cell area in um2, commit of run U1 against release 1.0 (run A1)
   :header-rows: 1

   * - Class
     - Release 1.0
     - U1
   * - Flops (of which scan)
     - 6,375.5 (1,275.1)
     - 6,375.5 (1,275.1)
   * - Feedback multiplexers
     - 871.8
     - 386.6
   * - Clock gates
     - 42.5
     - 213.1
   * - Logic
     - 7,136.3
     - 6,521.7
   * - Repair buffers
     - 397.0
     - 457.8
   * - Ties
     - 12.7
     - 12.9
   * - **Placed cells**
     - **14,835.8**
     - **13,967.5**
   * - Utilization
     - 55.87%
     - 54.53%
   * - Synthesized cells
     - 13,153.4
     - 12,223.4
   * - clk_core setup at placement, SS
     - +24.7 ps
     - +27.9 ps

The gates took 458 um2 off the placed cells (against the mapping alone,
14,425.7 um2) and the mapping 410 um2, 868 um2 in all, where 777 um2 was
expected. The flip-flop count is unchanged at 17,491.

The clock-tree stage then failed its own targets. It takes every clock gate
off its clock net and hangs it on a tap buffer chosen so that its registers
see the free registers' mean arrival. With 812 gates in place of 162, the
taps were still 33 ps early to 74 ps late after four passes, and before
repair clk_core's registers spread from 194.3 to 372.5 ps at SS:

::

    clock      corner   sinks   min_ps  mean_ps   max_ps  skew_ps
    clk_core   slow     16592    194.3    327.1    372.5    178.1
    clk_core   fast     16592    125.9    217.7    247.5    121.7

against 252.7, 288.4, 322.8 and 70.1 ps in release 1.0. That misses both
the 350 ps insertion limit and the 80 ps skew limit, so the run was
stopped in the tree stage's repair. Run U2 keeps the gates of a few
registers on their register tree instead.

The tree stage now pads clk_line at its root as it pads clk_reg: ten
buffers brought clk_line's mean from 137.4 ps ahead of clk_core to 10.0 ps
behind it on placement estimates. The ECO only tops up with the same
procedure (``flow/clock_pads.tcl``) where extraction differs.

What was not run
----------------

The run stopped in the tree stage, so it has no global or detailed route,
no hold buffers, no sign-off run and no power figure.
