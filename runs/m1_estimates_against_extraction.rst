Parasitic estimates against extraction (run M1)
===============================================

Run C3 gave every endpoint 10 ps of hold at the tree stage on placement
estimates and then asked for 20 ps at global route. That left 12,277 endpoints
to a hold repair on global-route parasitics that had not finished its first
pass after 50 minutes. The margins had been guessed, so run M1 measured them on
the one layout that has been routed and extracted, the final database of run
C2 (commit 40619b4).

``scripts/route_estimate_delta.tcl`` writes the hold and setup slack of every
register data pin, SRAM input and output port at one corner, in the flow's
constraints. It ran nine times, one corner a session: on the final database
with placement estimates, on C2's global-route database with global routing
redone as the flow runs it, and on the final database with the sign-off
parasitics of run S2 (``SS.spef``, ``TT.spef``, ``FF.spef``). The netlists are
the same, because detailed routing changes no cell.
``scripts/route_estimate_delta.py`` compares each estimate with extraction
over the endpoints within 60 ps of a hold miss at that corner.

.. list-table:: Estimate less extracted hold slack (ps), endpoints within 60 ps
   :header-rows: 1

   * - Corner
     - Endpoints
     - Estimate
     - Median
     - 95th percentile
     - 99th percentile
     - Largest
   * - SS
     - 14,572
     - placement
     - 0.3
     - 2.8
     - 9.1
     - 56.4
   * - TT
     - 20,449
     - placement
     - 0.2
     - 5.2
     - 11.6
     - 46.6
   * - FF
     - 29,035
     - placement
     - 0.1
     - 5.9
     - 11.0
     - 41.4
   * - SS
     - 14,572
     - global route
     - 1.1
     - 3.7
     - 10.4
     - 45.4
   * - TT
     - 20,449
     - global route
     - 1.2
     - 7.4
     - 15.4
     - 59.4
   * - FF
     - 29,035
     - global route
     - 0.8
     - 8.7
     - 17.0
     - 61.6

Setup goes the other way: global-route estimates read setup 66 ps worse than
extraction at SS on the median endpoint within 200 ps of a miss, and placement
estimates 22 ps worse.

The largest differences are few and have causes of their own. At FF they are
the write-data inputs of slice 2's context SRAMs (up to 62 ps), whose clock
taps are estimated on M5 wire but routed on whatever the router finds. At SS
they are the ``rst_pkt_n`` synchronizer's first stage (45 ps, the func-mode
hold miss of run S2) and registers of the output reader in clk_pkt.

Margins that follow
-------------------

- The tree stage repairs hold with 12 ps on placement estimates, the 99th
  percentile at TT and FF rounded up, so that nearly every endpoint is safe
  before routing.
- Global route repairs hold with 9 ps, the 95th percentile at FF. It only needs
  to mend what routing made worse than placement: on C2's netlist, 355
  endpoints read under 10 ps at FF on global-route estimates, against 12,177
  under 20 ps.
- The outliers above are left to the ECO stage, which works on extracted
  parasitics.

Not measured: slew, which the global-route stage keeps at a 25% margin from
runs C2 and S1, and shift mode, whose constraints differ only in ``scan_en``
and the clocks' phases. A run with these margins has not yet been routed.
