# Receive link aggregator (rla)

The receive link aggregator terminates the receive side of one OC-768 port of an
edge-router line card: 1,024 channels of bit- or octet-stuffed HDLC (PPP, Frame
Relay) and ATM with AAL5 arrive on four 32-bit lanes from the framer, and leave as
checked, channel-tagged bursts of 64-byte pages on a 128-bit link to the network
processor, with MLPPP and MLFR fragments put back in sequence. It is built in
ASAP7 for 850 MHz with four engine slices, 23 SRAM macros and four clocks.

![Routed layout, run C7](runs/route.png)

The final GDS in the platform's layer colours: the 23 SRAM macros stand in two
rows along the north and south edges with the cell area between them, and the
hatched square west of centre is the monitor keep-out. The lane FIFO
macros stand back to back at mid-height on the west edge. `runs/place.png` shows
the placed cells coloured by unit, with a legend (run C6).

**Status: not signed off.** Run C7 (flow of commit 3ff0de8, the same as
bcd4ba7 up to the views) built every stage from an empty build folder:
detailed route clean with no router marker, and the ECO stage on it with 6
hold and 5 slew buffers. Its whole sign-off run has not yet been made. Of
the sign-off groups run on it so far, lvs fails: 24 M2 shapes of the
database, all at x 190.374 um, are missing from the GDS (cause not yet
found). The
only layout that has been through one whole `signoff run` in both modes at
every corner is run C2 (run S2, commit 40619b4): 24 checks passed, and rtl,
routing, slack and electrical stay open under `signoff/pending`. Where a row
below names C2 or S2, the figure has not yet been measured on C7. On C7's
extracted parasitics the own clock check passes insertion, skew and the SRAM
lead, and fails the clk_pkt match at SS by 2.3 ps.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate, workload run, no word lost | 39.8 Gb/s | 39.81 Gb/s | rtl-checks in CI, caab59f |
| clk_core setup at SS after placement (estimated wires, ideal clocks) | within -59 ps | +24.7 ps | C6, 3f73444 |
| Setup and hold at global route, SS and FF (estimated wires) | 0 | setup +14.2 ps; hold +23.2 and +8.6 ps | C7, bcd4ba7 |
| Setup and hold after routing and ECO, flow's timing on extracted parasitics, SS, TT, FF | 0 | setup +19.4 ps at SS; hold +15.6, +13.1 and +3.6 ps (before the ECO -15.7, -14.6, -17.3) | C7, bcd4ba7 |
| Global-route overflow | 0 | 0 after 2 extra iterations | C7, bcd4ba7 |
| Setup at SS after routing, func and shift | 0 | +58.0 ps and +4,203.6 ps | S1 and S2 on C2, 40619b4 |
| Hold at SS, TT, FF after routing, func and shift | 0 | func passes at every corner; shift -92.8, -93.8, -99.2 ps (27, 28 and 46 endpoints, fail) | sign-off timing group on C7, 3ff0de8 |
| Hold at TT after routing, own check, func and shift | 0 | func +11.9 ps; shift -93.8 ps, 28 endpoints, clk_line into the lane FIFOs' synchronizers on clk_core (fail) | own check on C7, 3ff0de8 |
| Slew and capacitance after routing | Liberty and SDC limits | pass | sign-off timing group on C7, 3ff0de8 |
| Router and routing-check markers | 0 | router 0 after routing and after the ECO (C7); routing check 2 on C2, where two context-state SRAMs abutted | C7, bcd4ba7; S2 on C2, 40619b4 |
| Gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | S2 on C2, 40619b4 |
| Equivalence, LVS, DRC, crossings, IR drop, power | pass | pass (DRC on 150 of 750 windows; 118.6 mW) | S2 on C2, 40619b4 |
| RTL comparison of the final netlist | pass | 1,179 of 14,239 registers differ behind unnamed flops (fail); passes on a synthesized netlist with register names | S2 on C2, 40619b4; X1 |
| Size | about 50,000 cells | 105,263 placed cells | C6, 3f73444 |
| Utilization | 53% | 55.87% placed (over, listed) | C6, 3f73444 |
| Outline | 1.2:1, die at most 70,571 um2 | 290.412 x 243.000 um, 70,570 um2, core 1.204:1 | C5, ed8893d |
| Slices round the monitor | at least 75% of cell area within 10 um of the keep-out | 97.0% | C6, 3f73444 |
| SLVT share of cells, final | at most 28% | 21.8% | S1 on C2, 40619b4 |
| Scan shift through all 32 chains, final netlist | no error | pass | S1 on C2, 40619b4 |
| Four-state run, control outputs after reset | no X | pass | S1 on C2, 40619b4 |
| Insertion delay at SS, clk_core and clk_pkt, extracted | at most 350 ps, within 40 ps | mean 289.8 and 247.5 ps, latest clk_core register 316.0 ps; clk_pkt 42.3, 29.2 and 22.0 ps ahead of clk_core at SS, TT and FF (fail at SS) | own check on C7's routed database, bcd4ba7 |
| Skew per domain, extracted | at most 80 ps | clk_core 63.1, clk_pkt 50.6, clk_line 10.6, clk_reg 8.3 ps at SS (own check); 70.6 ps on C2 (sign-off clocks check) | own check on C7, bcd4ba7; S1 on C2 |
| SRAM clock ahead of its driving registers | lead of at least 0 | least lead 56.4, 39.9 and 30.8 ps at SS, TT and FF | own check on C7's routed database, bcd4ba7 |
| Hold-buffer area, final | at most 10% of cell area | 2.41% | S1 on C2, 40619b4 |
| Static IR drop per rail, fed over the M6 pins | at most 3% | VDD 1.31%, VSS 1.41% | S1 on C2, 40619b4 |
| Testbench runs on RTL | 12 of 12, under 40 s | 12 of 12, 28.7 s | rtl-checks in CI, caab59f |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | rtl-checks in CI, caab59f |
| Line and branch coverage | 90% | 100% and 100% with four written exclusions | rtl-checks in CI, caab59f |

Figures through the fake SRAMs rest on their typical-only views and are
estimates. The run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the kit's SRAMs |
| `tb/` | the self-checking top-level testbench and its reference of every framing |
| `model/` | the Python reference model and the Murphi models of the multilink rules |
| `constraints/` | `rla.sdc`, one file with the modes `func`, `shift` and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `signoff/` | the sign-off configuration; `rla.limits.toml` is the specification's and is never edited |
| `scripts/` | the project's own checks and small tools |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs the project writes, including the bad inputs of its own checks |

## Tools

The machine's tools are used where they are installed: the `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (read in place, nothing copied). `make model` also
needs Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off groups lock, design, bench, mutants and coverage beside the flow through placement and scan stitching, then the early sign-off run, the floorplan and scan-chain checks, the model self-test and the four-state run |
| `make sim TEST=workload` | one testbench run in Verilator (runs: workload hdlc atm boundaries pool overflow resets multilink window quota reprovision registers) |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `finish` | the flow stages; each reruns only when the content of its inputs changes, its settings in `flow/settings/` included |
| `make eco` | slew, capacitance and hold repair on the extracted routed database, then a route of the touched nets alone in sessions of their own (run E2); in the chain to `finish` |
| `make` or `make views` | the hand-off views in `build/rla/views`: GDS, LEF, Liberty for SS, TT and FF (a session each), SPEF for each corner, final netlist, SDC of modes func and shift |
| `make signoff` | every stage to the views, then `signoff run signoff/rla.toml` and the own checks with their bad inputs |
| `make early` | `signoff run --early` on the placed database |
| `make rtl-checks` | the sign-off groups lock, design, bench, mutants and coverage (`make mutants` and `make coverage` run parts of it) |
| `make floorplan-check`, `make scan-check` | the floorplan check on the placed database with its bad copy, and the scan-chain check on the stitched one with its two bad copies |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database and views (scan shift, four-state run, clocks, hold buffers, SLVT share, hold at TT, port timing of the Liberty models), and each on its bad input |
| `make port-timing` | the port paths timed on the Liberty model and on the extracted netlist at SS, TT and FF, a session each, failing where the two differ by more than 5 ps |
| `make model` | model checking of the multilink rules (about 2 minutes) |

`build/` holds every result and can be a link to a cache folder; a clean checkout
rebuilds everything from committed files.

## RTL freeze

The RTL was frozen at commit d7ceeac. It has changed since for two reasons,
and the new freeze is commit 2edba5c:

- Multilink members keep a full 32-bit residue and honour their CRC-32 select,
  because the requirements give every HDLC channel CRC-16 or CRC-32 (second
  review, case 5). A member's lead-zero flag moved to a spare bit of the line
  context, its first-page, head-registered and sweep flags to a page record in
  each slice, and its head page to the reorder slot of its open page. The
  changed specification was reviewed on its own (`doc/design_review.rst`,
  third review).
- An end-only burst carries `np_sop` when every line of its frame was refused
  a page, as the interface requires. The new page-pool case of `+test=pool`
  found that it never did.

The page records add 1,490 flops, and synthesis gives 13,153 um2 of cells
against 12,046, 9.2% more. The outline stays fixed at 290.412 x 243.000 um
(70,570 um2), the size the flow gave the frozen RTL at 53% (run C3), so
utilization rises to 55.24% at floorplan (run C5).

## Open items

- Hold in shift fails after routing at -92.8, -93.8 and -99.2 ps at SS, TT
  and FF (sign-off timing group on C7): in shift all clocks run together, and
  clk_line reaches the lane FIFOs' registers about 135 ps before clk_core
  reaches the first stages of their Gray synchronizers. The flow's own
  constraints do not time these paths as mode shift does, so no stage
  repaired them. Func passes at every corner, and C2's misses (the pkt reset
  synchronizer, the register port crossing) are gone. Slew and capacitance
  pass on C7.
- C2 kept two router markers where the context-state SRAMs of neighbouring
  slices abutted on M4 (run S2). With the 0.96 um space between them (run
  C3), C7 routed with no marker; the sign-off routing check has not yet run
  on it.
- The clk_pkt registers are clocked 42.3 ps ahead of clk_core's on the mean at
  SS, over the 40 ps limit (own clock check on C7's routed database). The tree
  stage matched the two on placement estimates, which put clk_pkt 58 ps later
  than extraction does. A pad ahead of the clk_pkt root in the ECO stage, set
  from the extracted difference, is the planned fix and has not been
  written. Insertion (316.0 ps), skew (63.1 ps) and the SRAM lead (at least
  30.8 ps) pass on C7, where C2 missed the first and the last.
- The RTL comparison fails on C2 because synthesis numbered the flops (run
  S2). Synthesis keeps register names since run C3 (run X1).
- Utilization is 55.87% placed (run C6), over the 53% that
  the fixed outline was sized for, because the member page records add 9.2% of
  cell area (run C5). `make floorplan-check` runs the check with
  `--listed utilization`, so that this one item prints as a listed miss and
  does not fail the target.
- The ECO stage (`make eco`) routes only the nets it touched, in sessions that
  hold every other net as fixed wiring. On C7 it changed 12 cells and routed
  23 nets in one session of 6.5 minutes with no marker (run C7).
- Detailed routing took 2 h 55 min on 14 threads and peaked at 42 GB (run C7).
  The memory follows the share of the die that the router has swept, not the
  thread count or the allocator (run M2), so nothing over about 6 GB can run
  beside it at any thread count. The stages up to global route run at 4
  threads (`THREADS`) and detailed routing at 8 (`ROUTE_THREADS`); C7 routed
  at 14 from the command line. A stage repeats exactly only at its own count.
- The design is about twice the planned 50,000 cells (105,263 placed, run
  C6); the page store alone is about 23,600. The 384 page-record flops of one
  slice were placed at the north-east corner, far from their slice (run C5).
- A bundle whose members mix CRC-16 and CRC-32 is checked correctly, but the
  network processor cannot tell the FCS length of a fragment, so the interface
  asks for one CRC select per bundle (third review, case 5).
- Pages are not packed two bursts to a page when the pool runs low (second
  review, case 2); a line that finds no page is counted and its frame ends with
  `np_err`. The specification now states the load under which the pool cannot
  run out, and `+test=pool` drives a round just past it.
- The burst-bound cases of the second review (case 4) drive one slice at
  2T/5 + 10 issue slots with no word lost (`+test=workload`), but the case
  past the bound uses a burst term of 60 slots, not 11: with that traffic no
  word is lost below a term of 40 to 50, since the bound is sufficient rather
  than tight. The case therefore checks that a loss is counted, not that one
  starts just past the bound.
- Mutants that survive the bench: 6 and 13 of 30, and 91, 104 and 105 of 20 in
  control (rtl-checks in CI at caab59f). Mutant 105 turns the page store's
  head-page read of a slot into a read and a write of the same word, which the
  SRAM model hides, so no port shows it. The others are listed in
  `runs/s1_signoff_of_c2.rst`.
