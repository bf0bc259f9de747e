Scan chains and clock tree (run C1)
===================================

Run C1 took the placed database of run P1 through the scan and clock-tree
stages (``flow/scan_stitch.tcl``, ``flow/cts.tcl``) on six threads, with the
scripts as they stood just before commit 977ab2b. Parasitics
are still estimated from placement and the SRAM views are typical only, so every
figure here is an estimate.

Scan
----

The 15,939 scan flops are stitched by location into 32 chains of 498 or 499
flops, domain by domain. A chain changes clock tree only where the paths between
the two clocks are timed (clk_line into clk_core, clk_pkt into clk_core, clk_core
into clk_reg), with a lockup latch at each change: three latches in all. No chain
ends on a synchronizer's first stage.

A first version ordered the trees smallest first, so one chain passed from
clk_reg into clk_line. That is a path between two asynchronous clocks with no
bound, and the flow's timing showed it at once::

    0* ... -717.234 ... g_lane\[3\].u_lane_fifo.cell1668/SI

The own scan shift simulation (``scripts/scan_shift_sim.py``) passed on that
first version's netlist, with every flop holding a 0 and a 1. It has not yet
run on a final netlist.

Clock tree
----------

The SRAM clock pins are taken off the nets before the tree is built and hung on
the register tree afterwards, at a tap chosen about 50 ps ahead of the mean
register arrival (target 345.2 ps at SS for clk_core). clk_pkt is padded to
clk_core.

.. list-table:: Clock arrival at register clock pins, run C1
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean (ps)
     - Skew (ps)
     - Limit
   * - clk_core
     - SS
     - 15,040
     - 401.7
     - 91.6
     - 350 mean, 80 skew
   * - clk_core
     - FF
     - 15,040
     - 251.8
     - 65.9
     -
   * - clk_pkt
     - SS
     - 154
     - 403.1
     - 42.8
     - within 40 ps of clk_core
   * - clk_line
     - SS
     - 671
     - 156.7
     - 11.4
     - 80 skew
   * - clk_reg
     - SS
     - 77
     - 80.1
     - 3.0
     - 80 skew

clk_core misses both its insertion-delay limit (402 against 350 ps at SS) and
its skew limit (92 against 80 ps). clk_pkt matches it within 1.4 ps. The macro
clock pins land between 320 and 368 ps at SS against the 345 ps target.

After the tree the SDC is read again with propagated clocks and timing is
repaired at both corners. Setup slack at SS is +15.4 ps on clk_core, and hold
repair added 2,525 buffers, 257.7 um2 or 1.79% of the cell area (clk_core
1.35%, clk_pkt 0.30%, clk_line 0.14%), against the 10% limit. Utilization rose
from 53.9% to 55.3%. Global routing of this database then finished with no
overflow (1,098,683 um of wire).

Detailed routing
----------------

The first detailed-routing iteration took 47 minutes on six threads and peaked
at 38 GB, and left many markers, mostly on M2::

    [INFO DRT-0199]   Number of violations = 28817.
    eolKeepOut           0      0   9429      0    706      0    460 ...
    Recheck             35      0   5606      0   3296      0    936 ...

The run was stopped at the start of the second iteration, to free memory for the
landing check, so this database has no routed result. The M2 end-of-line and
recheck markers near the macro pin edges and in the dense slice band are the
first thing to read in the next routing run.

Next: a shallower clk_core tree (the closing notes report about 300 ps with
BUFx12 and M5 wire estimates at this size) to bring insertion under 350 ps and
skew under 80 ps.
