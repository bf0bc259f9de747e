# Receive link aggregator (rla)

The receive link aggregator terminates the receive side of one OC-768 port of an
edge-router line card: 1,024 channels of bit- or octet-stuffed HDLC (PPP, Frame
Relay) and ATM with AAL5 arrive on four 32-bit lanes from the framer, and leave as
checked, channel-tagged bursts of 64-byte pages on a 128-bit link to the network
processor, with MLPPP and MLFR fragments put back in sequence. It is built in
ASAP7 for 850 MHz with four engine slices, 23 SRAM macros and four clocks.

![Placed layout, run P1](runs/place.png)

Cells by unit are coloured (slices red, page store blue, resequencer olive, NP
link green, registers cyan, lane FIFOs ochre, distributor violet); macros are grey
with their pin edge in yellow; the square west of centre is the monitor keep-out.

**Status: not signed off.** The design is placed, its scan chains stitched and
its clock tree built (run C1), and global routing finds no overflow. Detailed
routing, GDS and the whole sign-off run are the next work. Open items are in
`signoff/pending` and below.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate, workload run, no word lost | 39.8 Gb/s | 39.81 Gb/s | rtl-checks, d7ceeac |
| clk_core setup at SS after placement (estimated wires, ideal clocks) | within -59 ps | +28.4 ps | P1, 7ec217d |
| Setup at SS after routing, both modes | 0 | not run | |
| Hold at SS and FF at global route | 0 | +9.5 and +2.0 ps | C2, 40619b4 |
| Hold at SS, TT, FF after routing, both modes | 0 | not run | |
| Size | about 50,000 cells | 95,616 placed cells | C2, 40619b4 |
| Utilization | 53% | 53.83% | C2, 40619b4 |
| Outline | 1.2:1 | 290.196 x 243.000 um | C2, 40619b4 |
| SLVT share of cells | at most 28% | 21.8% after the tree | C2, 40619b4 |
| Insertion delay at SS, clk_core and clk_pkt (mean, estimated wires) | at most 350 ps, within 40 ps | 358.1 (over) and 371.2 ps (over), 13.1 ps apart | C2, 40619b4 |
| Skew per domain at SS (registers, estimated wires) | at most 80 ps | clk_core 72.8 ps, clk_pkt 46.0, clk_line 13.3, clk_reg 3.5 | C2, 40619b4 |
| Hold-buffer area after the clock tree | at most 10% of cell area | 2.37% | C2, 40619b4 |
| Static IR drop per rail | at most 3% | not run | |
| Testbench runs on RTL | 12 of 12, under 40 s | 12 of 12, 20.1 s | rtl-checks, d7ceeac |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | rtl-checks, d7ceeac |
| Line and branch coverage | 90% | 100% and 100% with four written exclusions (99.6% and 98.9% without) | rtl-checks, d7ceeac |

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
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `finish` | the flow stages; each reruns only when the content of its inputs changes |
| `make` or `make views` | the hand-off views in `build/rla/views`: GDS, LEF, Liberty for SS, TT and FF (a session each), SPEF for each corner, final netlist, SDC of modes func and shift |
| `make signoff` | every stage to the views, then `signoff run signoff/rla.toml` and the own checks with their bad inputs |
| `make early` | `signoff run --early` on the placed database |
| `make rtl-checks` | the sign-off groups lock, design, bench, mutants and coverage (`make mutants` and `make coverage` run parts of it) |
| `make floorplan-check`, `make scan-check` | the floorplan check on the placed database, and the scan-chain check on the stitched one with its two bad copies |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database (scan shift, four-state run, clocks, hold buffers, SLVT share, hold at TT), and each on its bad input |
| `make model` | model checking of the multilink rules (about 2 minutes) |

`build/` holds every result and can be a link to a cache folder; a clean checkout
rebuilds everything from committed files.

## RTL freeze

The RTL is frozen at commit d7ceeac, whose `rtl/` is unchanged since a995ada.
At that commit the flow gives a die of 290.196 x 243.000 um (70,518 um2) and a
core of 279.396 x 232.200 um (64,876 um2), run C2. From here an RTL change needs
a reason from a report, a review or a failing test.

## Open items

- The design is about twice the planned 50,000 cells (94,105); the page store
  alone is 22,743 against 2,500 planned (run P1).
- Multilink members are limited to CRC-16, which the requirements do not allow
  (second review, case 5).
- Pages are not packed two bursts to a page when the pool runs low (second
  review, case 2); a line that finds no page is counted and its frame ends with
  `np_err`.
- The mutant check catches 22 of 30 mutants against 26 needed.
- The clk_core tree is 402 ps deep at SS with 92 ps of skew, over both limits
  (run C1).
- Detailed routing, hold after routing, IR drop, DRC, LVS and the whole
  sign-off run have not been run, and RTL freeze is not declared.
