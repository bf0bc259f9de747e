Sign-off of run C2 (run S1)
===========================

Run S1 is the first sign-off of a routed design: the final database, netlist
and GDS of run C2 (commit 40619b4, RTL of a995ada). We ran ``signoff run
signoff/rla.toml`` group by group, each with its own ``--out``, so that the
quick groups gave their figures while the long ones were still running. The
groups were timing, layout, logic, decks and the check gatesim, beside the
hand-off views and the own checks. Lock, design, bench, coverage and mutants
had passed on the same RTL and bench in run rtl-checks (commit d7ceeac). The
project group (rebuilt, levels, goals, faults, record) was not run, so this is
not yet one whole run.

Results
-------

.. list-table:: Sign-off checks on run C2
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist
   * - size, equiv, lvs, placement, grid, macros
     - pass
     -
   * - drc
     - pass
     - 150 of 750 windows; 47,531 markers in 14 rules that stock blocks
       break too, not judged
   * - structure, crossings
     - fail, then pass
     - the first pass had no entries for the lockup latches, the unread upper
       half of ``reg_wdata`` and the 130 crossings; both passed with
       ``signoff/rla.crossings.toml`` (commit 1c793f3)
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - pass
     - register skew 70.6 ps, mean latency 314.7 ps (clk_pkt) at SS
   * - power, ir
     - pass
     - static drop with the supplies fed over the 43 M6 pin shapes of each
       rail
   * - rtl
     - fail
     - 607 registers differ, all behind 1,353 RTL registers with no partner
       in the netlist
   * - slack
     - fail
     - setup +58.0 ps at SS in func; hold -29.2 ps at SS in func, -210.5 ps
       at SS in shift, scan_out[31] output hold -13.9 ps at FF in shift
   * - electrical
     - fail
     - 32 pins over the 0.32 ns slew limit at SS (worst 0.397 ns in slice 2),
       one output at 23.3 fF against 23.04 fF

The hold misses have three causes::

    fail hold/func/SS: -0.029221 ns (at least 0), rst_pkt_n to _84835_/D; 4 of 34343 endpoints miss
    fail hold/shift/SS: -0.2105 ns (at least 0), u_reg_port.cell786/QN to u_reg_port.cell655/D; 66 of 34377 endpoints miss
    fail output_hold/shift/FF: -0.013858 ns (at least 0), _84838_/QN to scan_out[31]; 2 of 213 endpoints miss

The first is the pkt reset pin into the first stage of its synchronizer, which
the flow's own constraints did not time for hold. The second is the register
port crossing from clk_reg into clk_core, which is asynchronous in func but
timed in shift, where all four clocks are one 100 MHz clock and clk_reg's tree
is 250 ps shorter than clk_core's. Both need a change of the flow's constraints
or hold buffers on the routed database.

Checks finished late
--------------------

DRC and the routing group were restarted with more jobs once detailed routing
had freed the machine. DRC passed. The deck ran on 150 of the die's 750
windows, and its 47,531 markers lie in 14 rules that stock blocks break too,
which the check does not judge::

    FAIL  drc          3 of 4 items passed, 1482 s
            fail pending/*: nothing fails under the pending row rla:drc: remove the row
            note: the deck ran on 150 of the die's 750 windows; --seed draws others
            note: 47531 markers lie in 14 rules that stock blocks break too, and are not judged

Its only failure was the pending row itself, which is now removed. The macros
check passed (23 of 23), and antenna is not applicable because the kit has no
antenna rules.

The RTL comparison failed after 66 minutes::

    fail registers: 607 of 14957 registers' next states differ from the RTL: reg_ack, reg_rdata[0], ...
    note: 1353 registers of the RTL have no partner: u_regs.counter_sel[3], ...
    note: every difference comes through those registers: ... keep their names or list them in [[retimed]]

Synthesis names flops by number (``cellN``), so 1,353 RTL registers found no
partner, and every difference comes through them. The final netlist does pass
equiv against the synthesized one. Keeping register names through synthesis
should settle it, and needs a new synthesis.

At landing the routing check was still running, and the project group had not
been started. The routing check's first 11 tile reports held 472 markers, most
of them Lef58EolKeepOut, against the two that the router itself left. Fill and
decap cells are placed after detailed routing, which can break spacing to the
wires, and that is the first thing to check. None of this is a verdict yet.

Own checks
----------

.. list-table:: Own checks on the final database of run C2
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - scan shift
     - pass
     - 32 chains of 498 or 499 flops, every flop held 0 and 1
   * - four-state run
     - pass
     - no X or Z on the 8 control outputs after reset
   * - clocks
     - fail
     - clk_core latest register at 356.2 ps at SS (limit 350); spread 138.6 ps
       with the SRAM clock pins counted, 70.6 ps over the registers alone
   * - hold buffers
     - pass
     - 3,448 buffers, 2.41% of cell area (limit 10%)
   * - SLVT share
     - pass
     - 21.8% of 101,817 cells (limit 28%)
   * - hold at TT
     - fail
     - -169.6 ps in shift (67 endpoints), -17.7 ps in func (4 endpoints)

Each own check was run on its bad input in the same session and failed there
as planned (``make own-checks-selftest``).

Mutants left alive
------------------

Run rtl-checks (commit d7ceeac) caught 28 of 30 mutants and 18 of 20 in
control logic. Four survive, and no port-level test reaches them:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why the bench cannot see it
   * - distributor.sv, line 67
     - reset value of ``rr_ptr``, bit 1 inverted
     - it only changes which lane is served first after a core reset, and the
       interface leaves the order between lanes free
   * - resequencer.sv, line 347
     - ``c_last[8]`` stuck at 0
     - the walk also stops at ``last_end``, which every final slot sets
   * - lane_fifo.sv, line 260
     - ``settle`` starts at 1
     - the flush limit is taken one cycle early but still inside its window;
       only a late synchronizer would show it
   * - reg_port.sv, line 152
     - load condition of the held access inverted
     - the held access is stable whenever it is read, unless a clk_reg and a
       clk_core edge coincide, which the bench clocks never do
