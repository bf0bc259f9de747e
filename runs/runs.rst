Runs
====

One row a run that reached a stage worth recording. Slack is the worst at the slow
corner (SS, 0.63 V, 100 C) for clk_core unless the row says otherwise. Placement
figures use estimated wire parasitics and ideal clocks. Every figure through the
fake SRAMs rests on their typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P0
     - 3ae6ea7
     - placement, stopped by the flow's own check
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - 13,150 (synthesis)
     - `p1_trial_placement.rst`
   * - P1
     - 7ec217d
     - placement with repair
     - +28.4
     - 0
     - not run
     - not run
     - not run
     - 13,540
     - `p1_trial_placement.rst`
   * - C1
     - 977ab2b
     - clock tree with repair; global route with no overflow; detailed route stopped after one iteration
     - +15.4
     - 0
     - +9.9 ps at FF (estimated), 2,525 hold buffers
     - 0
     - 28,817 router markers after the first iteration
     - 14,426
     - `c1_scan_and_clock_tree.rst`
