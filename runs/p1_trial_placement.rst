Trial synthesis and placement (runs P0 and P1)
=============================================

The first synthesis of the whole RTL came out at 94,116 cells, almost twice the
plan's 50,000. The slices are close to their estimate. The page store is the
outlier, because its per-slice event queues (16 entries of 40 bits), plain
output queues (32 pages) and free maps are all flops.

.. list-table:: Cells by unit, run P1 (yosys, ASAP7, slow-corner libraries)
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``slice``, each of four
     - 10,670 to 10,832
     - 8,500
   * - ``page_store``
     - 22,743
     - 2,500
   * - ``regs``
     - 8,258
     - 3,500 with ``reg_port``
   * - ``resequencer``
     - 5,819
     - 3,000
   * - ``distributor``
     - 3,749
     - 2,500
   * - ``np_tx``
     - 3,411
     - 3,500
   * - ``lane_fifo``, each of four
     - 1,529 to 1,568
     - 300
   * - ``reg_port``
     - 804
     -
   * - Total
     - 94,105
     - about 50,000

We keep ``NUM_SLICES`` at 4. Three slices would remove one slice and a quarter
of the page store, about 80,000 cells, which is no nearer the plan in any useful
sense, and the specification derives 32.6 Gb/s for three slices under the slice
burst bound. That is below the locked goal ``bench_line_gbps`` of 39.8, which the
workload run meets with four slices (39.81).

Run P0
------

Run P0 was the flow as first written, on RTL commit 3ae6ea7. The constraints
declared every path from ``scan_en`` false in the layout flow, so the scan enable
pins of all swapped flops became unconstrained endpoints, and the placement
stage's own check stopped the run::

    Warning: There are 16041 unconstrained endpoints.
    Error: place.tcl, 63 timing setup is incomplete

The flow now uses its own constraint mode, ``flow``, in which ``scan_en`` and
``test_mode`` are free and bounded by one 10 ns shift period. Their trees are
then repaired and the scan data paths timed, while the sign-off modes ``func`` and
``shift`` still hold both pins by case analysis.

Run P1
------

Run P1 placed the same RTL with the flow of commit 7ec217d. Timing-driven global
placement took 14 to 15 minutes in trials against under one minute without it,
and the repair after placement met setup at SS either way, so global placement is
routability-driven only.

.. list-table:: Run P1 after placement
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 290.358 x 243.000 um
   * - Core
     - 279.558 x 232.200 um
   * - Utilization (cells, taps and macros over the core)
     - 53.88%
   * - Placed cells
     - 96,079
   * - SLVT share of cells
     - 19.5%
   * - clk_core setup slack, SS
     - +28.4 ps, TNS 0
   * - clk_pkt, clk_line, clk_reg setup slack, SS
     - +698, +1,872, +3,149 ps
   * - Crossing bounds (set_max_delay)
     - +876 ps
   * - Slew, capacitance, fanout violations
     - 0

The worst clk_core paths start at the core reset synchronizer and fan out to
register and clock-gate enables (+28 to +120 ps). Next come the lane FIFO valid
through the distributor's arbitration to another lane's pop (+32 ps), the slice's
internal paths (+100 ps) and the context macro read into S1 (+140 ps). The reset
fan-out is the first candidate for a local reset register in each unit.

Not run: clock tree, hold at any corner, routing, and the other corners. The
early sign-off run on this database (``signoff run --early``) passed lock,
placement (taps), sdc, constrained and exceptions.

.. image:: place.png
   :width: 600
