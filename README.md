# Receive link aggregator (rla)

The receive link aggregator terminates the receive side of one OC-768 port of an
edge-router line card: 1,024 channels of bit- or octet-stuffed HDLC (PPP, Frame
Relay) and ATM with AAL5 arrive on four 32-bit lanes from the framer, and leave as
checked, channel-tagged bursts of 64-byte pages on a 128-bit link to the network
processor, with MLPPP and MLFR fragments put back in sequence. It is built in
ASAP7 for 850 MHz with four engine slices, 23 SRAM macros and four clocks.

![Routed layout of release 1.0, run A1](runs/route.png)

The final GDS of release 1.0 (`scripts/gds_picture.py`, run A1, whose chain
equals C13's): the 23 SRAM macros stand in two rows along the north and
south edges with the cell area between them, the black square west of
centre is the monitor keep-out, the amber grid is the VDD and VSS straps on
M5 and M6, and the signal routing is shaded by layer. The lane FIFO macros
stand back to back at mid-height on the west edge. `runs/place.png` shows
the placed cells coloured by unit, each slice and its part of the page
store in a colour of its own, and `runs/clock_tree.png` the four clock trees
as routed (`scripts/layout_picture.py` and `scripts/clock_tree_picture.py`,
both run A1).

**Status: release 1.0 (commit 242439f) is the signed-off design. Main carries
two rounds of mends of defects at the ports of release 1.0 (below), with one
known miss, and is not signed off. Run D4 took the RTL of all the mends
(21f7405) through detailed routing with no overflow and no router marker
(`runs/d4_layout_of_all_mends.rst`); its ECO, final stage, views and sign-off
have not been run.** One `make signoff`
from a clean checkout of 242439f with an empty build folder (run C13,
`runs/c13_clean_checkout.rst`) built every stage, ran the sign-off command in
both modes at every corner and every own check with its bad input, in 2 h
44 min, and ended `SIGNOFF PASS rla: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults` with `make signoff` exiting 0 (the lock
check had no copy of the specification's lock beside that checkout). The release
run on the same build, `signoff run signoff/rla.toml --release` (run R1,
`runs/r1_release_1_0.rst`), ended `SIGNOFF PASS rla: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`, the lock check among the passed. `signoff/pending` is
empty. Every figure of C13 equals that of run C11, which reached the same
database from run C7's routed one in separate stage runs.

## Release 1.0

Release 1.0 is commit 242439f, built and signed off by run C13 and the
release run R1 on its build. To rebuild it, check out 242439f, make `build`
an empty folder (or a link to one) and run `make signoff`, then
`signoff run signoff/rla.toml --release`; on the machine of C13 the first
takes about 2 h 45 min and the second about 35 min. The hand-off views are
in `build/rla/views` (GDS, LEF, a late and an early Liberty model for each
of SS, TT and FF, SPEF for each corner, the final netlist, the SDC of func
and shift), and `doc/integration.rst` gives integration their figures.

The tag `rla-1.0` marks 242439f in the repository where it was made.

## Defects mended after release 1.0

Seven defects at the ports, present in release 1.0 and in the RTL freeze
dd730ae, are mended on main. Each has a testbench case that fails on dd730ae
and passes on main (run D1, `runs/d1_defects_at_the_ports.rst`).

| Defect | Mend | Testbench case |
|---|---|---|
| Every channel at the line rate with the reset values: lines find no page, frames arrive as prefixes with `np_err` | every slice keeps 96 free pages for closed pages on their way out, and its output queue holds 64 pages (specification, Pages) | `+test=workload`, 1,024 channels at full rate for 25 us |
| `np_ready` pauses of 0.35 us in running traffic lose lane words | the same page budget, with the deeper output queue | `+test=workload`, 30 us with LOW_WATERMARK 32 and pauses |
| A `CHAN_CFG` change closes the frame with the new configuration's frame flags (`np_sop` on the rest of a prefix, a beat for a channel that had no word) | S3 takes the old frame flags carried beside the old bundle | `+test=reprovision` |
| Bit mode: a frame of 63 or 127 whole bytes and some bits gets one byte more | a full page whose last line a flag or abort in the next word can still shorten stays open for that word | `+test=hdlc` |
| Octet words whose flags close no byte take two issue slots, so restarts and runt words lose lane words | a flag or abort of a frame with no byte is idle within the pass, in both HDLC modes | `+test=hdlc` and `+test=workload` |
| The register port can acknowledge an access that a core reset cancelled | the core reset leaves the completion toggle alone and the core clears it when it becomes ready; the port's qualified crossing is narrowed to the held data | `make reg-port-test` |
| The hand-off LEF obstructs M1 to M4 over the monitor keep-out | the views stage cuts M1 to M4 open over the keep-out and checks the LEF | own check `scripts/check_lef_keepout.py`, with a bad input |

A second round mends what the first left or broke. Each case fails on
83da364 and passes on main, except the known miss of member pages (open items).

| Defect | Mend | Testbench case |
|---|---|---|
| One-line pages fill the output queue in a 1.6 us `np_ready` pause with 16 channels a slice | a plain page closes after every line only at the page budget, 39 open plain and member pages a slice, and a page is freed as its last beat enters the beat buffer | `+test=pool` |
| Member pages leave plain lines without a page in 0.4 us pauses | member pages count in the page budget; not met at 92 member pages (known miss) | `+test=quota +member_pause` |
| Bundles beside plain traffic lose lane words in 0.4 us pauses | ends and most registrations no longer wait for release room, complete fragments stay in their windows until a release visit, and the release queue holds 64 head pages | `+test=multilink` |
| Words that end no frame with bytes still take two issue slots (an octet abort after a flag, a hunting bit-mode channel whose flag lies past the first byte, `lane_start` on a channel without a frame) | the octet decoder records an escape right after a flag, a second bit decoder in S1 decodes from the first flag with data behind it, and such a `lane_start` only restarts the decoder | `+test=hdlc` |
| The context sweep sends a bit-mode page held for the next word | the sweep passes over a held page unless the slice is short of pages | `+test=window` |

The layout of all the mends is the next run, from a clean checkout with every
stage rebuilt. Until it has been signed off, the targets table below is that of
release 1.0 and run U3. Run D2 laid out the first round (83da364) to
detailed routing with no overflow and no router marker, +17.2 ps of setup
at global route and 55.57% utilization at placement, and stopped in the ECO.
For U3's two misses, the constraints now repair hold at the clk_core inputs
15 ps past their budget, and the ECO's clock round puts a delay buffer in
front of clk_core registers more than 72 ps ahead of the latest at SS. In D2
no register was that far ahead on the routed database, so the final skew
against the 80 ps limit is still to be seen.

## Toward release 1.1

Release 1.1 is to take the cell area back to 53% utilization of the fixed
outline, and the power with it, with every target of 1.0 kept and no change
of function. The commits after 242439f that change the design are this
work: run A1 rebuilt release 1.0 and sorted its area by unit and class
(`runs/a1_area_of_release_1_0.rst`), run U1 gave the register banks that
load under an enable clock gates of their own and mapped the logic for area,
run U2 kept the small gates on their register trees, which holds the clock
targets, and run U4 found that mapping targets by unit give no more area.
The placed cells went from 14,835.8 um2 (55.87%) to 13,967.5 um2 (54.53%),
against the 12,975 um2 that 53% allows. Three attempts have missed 53%, and
`signoff/pending` lists utilization at 54.53% with what holds it there
(`runs/u4_mapping_targets_by_unit.rst`): 17,491 scan flops, most of them in
stores the architecture sizes, and logic already at its least area.

Run U3 (`runs/u3_full_run_of_the_new_design.rst`) took commit 23d7982
through every stage from a clean checkout. Sign-off failed on one
endpoint, a hold miss of 4.5 ps at FF from the chain input `scan_in[20]`,
and the own clock check on clk_core's skew, 81.7 ps at SS against 80;
every other check passed (setup +21.8 ps, hold at TT +8.8 ps, hold buffers
2.28%, SLVT 22.3%, latest clk_core register 334.8 ps, clk_pkt within 3.4 ps,
port models within 3.1 ps, IR drop 1.50%, DRC and LVS), beside the record
check, which compared with release 1.0's figures. Power at the workload at
TT is 117.08 mW, 96.49 mW of it in the SRAM macros: the logic takes 20.59 mW
against release 1.0's 24.4 mW (C13). Both misses are for the ECO stage to mend on U3's
routed database. Until a run passes, release 1.0 above is the signed-off
design.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Line rate, workload run, no word lost | 39.8 Gb/s | 39.81 Gb/s | C13, 242439f |
| clk_core setup at SS after placement (estimated wires, ideal clocks) | within -59 ps | +24.7 ps | C13, 242439f (C6 and C7 gave the same) |
| Setup and hold at global route, SS and FF (estimated wires) | 0 | setup +14.2 ps; hold +23.2 and +8.6 ps | C13, 242439f (as C7) |
| Global-route overflow | 0 | 0 after 2 extra iterations | C13, 242439f (as C7) |
| Setup after routing, func at SS, TT, FF | 0 | +19.3, +331.0 and +483.0 ps | C13, 242439f |
| Setup after routing, shift at SS | 0 | +4,311.6 ps | C13, 242439f |
| Hold after routing, func and shift at SS, TT, FF | 0 | +12.4, +10.7 and +3.1 ps in both modes (C9: +11.5 ps at SS; C7: shift -92.8, -93.8 and -99.2 ps) | C13, 242439f |
| Hold at TT, own check, func and shift | 0 | +11.4 and +16.1 ps | own check in C13, 242439f |
| Slew and capacitance after routing | Liberty and SDC limits | pass: worst 297.1 ps against 320 ps, 17.8 fF against 23.04 fF at SS | C13, 242439f |
| Clock-pin slew at TT | at most 60 ps | 45.9 ps (C7: 168.9 ps on 37 pins) | C13, 242439f |
| Router and routing-check markers | 0 | router 0 after routing and in each ECO and recheck route session; recheck 0 markers between nets; routing check 0 (C8 and C9: 8 markers at 3 places between ECO-routed and held nets) | C13, 242439f: route, recheck and sign-off run |
| DRC (150 of 750 windows), LVS | pass | pass | C13, 242439f |
| Gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | C13, 242439f |
| Equivalence, crossings, RTL comparison of the final netlist | pass | pass; the RTL comparison proves 17,504 of 17,514 registers and checks the other 10 in 64 random runs | C13, 242439f |
| Power at the workload, TT | estimate | 120.9 mW, of which 96.5 mW in the SRAM macros as their views state | C13, 242439f |
| Static IR drop per rail, fed over the M6 pins | at most 3% | VDD 1.40%, VSS 1.50% | C13, 242439f |
| Size | about 50,000 cells | 105,263 placed cells; 112,247 cells in the final netlist | C13, 242439f (as C6 and C11) |
| Utilization | 53% | 55.87% placed (over, listed) | C13, 242439f (as C6) |
| Outline | 1.2:1, die at most 70,571 um2 | 290.412 x 243.000 um, 70,570 um2, core 1.204:1 | C13, 242439f (as C5) |
| Slices round the monitor | at least 75% of cell area within 10 um of the keep-out | 97.0% | floorplan check in CI, 242439f (C6 gave the same) |
| SLVT share of cells, final | at most 28% | 22.7% | own check in C13, 242439f |
| Scan shift through all 32 chains, final netlist | no error | pass, 546 to 547 flops a chain | own check in C13, 242439f |
| Four-state run, control outputs after reset | no X | pass | own check in C13, 242439f |
| Insertion delay at SS, clk_core, and clk_pkt against clk_core, extracted | at most 350 ps, within 40 ps | latest clk_core register 321.9 ps; clk_pkt 0.5, 3.1 and 4.9 ps after clk_core at SS, TT and FF (C7: 42.3 ps ahead) | own clock check in C13, 242439f |
| Skew per domain, extracted | at most 80 ps | clk_core 69.0, 55.5 and 51.6 ps at SS, TT and FF (C8: 88.0 at SS); clk_pkt 50.7, clk_line 10.4, clk_reg 8.3 ps at SS | own clock check in C13, 242439f |
| SRAM clock ahead of its driving registers | lead of at least 0 | least lead 56.4, 39.9 and 30.8 ps at SS, TT and FF | own clock check in C13, 242439f |
| Hold-buffer area, final | at most 10% of cell area | 1.94% (3,079 buffers) | own check in C13, 242439f |
| Liberty models against the extracted netlist at the ports | within 5 ps | at most 3.5 ps apart, in the models' favour (C11's views of the earlier flow: 24.9 ps) | own port-timing check in C13, 242439f (as V1) |
| Testbench runs on RTL | 12 of 12, under 40 s | 12 of 12, 11.3 s of simulation | C13, 242439f (CI at caab59f on the earlier machine: 28.7 s) |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | C13, 242439f, and rtl-checks in CI at 242439f |
| Line and branch coverage | 90% | 100% and 100% with four written exclusions | C13, 242439f, and rtl-checks in CI at 242439f |

Figures through the fake SRAMs rest on their typical-only views and are
estimates. The run records are in `runs/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the kit's SRAMs |
| `tb/` | the self-checking top-level testbench and its reference of every framing |
| `model/` | the Python reference model and the Murphi models of the multilink rules |
| `constraints/` | `rla.sdc`, one file with the modes `func`, `shift` and the flow's own; `shift_crossings.sdc`, the crossings' hold in shift for the ECO's repair |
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
| `bash .ci/run` | the test command: sign-off groups lock, design, bench, mutants and coverage beside the flow through placement and scan stitching, then the early sign-off run, the floorplan and scan-chain checks, the model self-test, the four-state run and the register port test |
| `make sim TEST=workload` | one testbench run in Verilator (runs: workload hdlc atm boundaries pool overflow resets multilink window quota reprovision registers) |
| `make known-misses` | the testbench cases of the design's known misses (open items), each with its plusarg; fails while any of them fails |
| `make reg-port-test` | the register port alone in Verilator (`tb/reg_port_tb.sv`), with a core reset swept over four clk_reg periods of an access in flight and synchronizers whose first stage takes each change one edge early or late; ends in `BENCH PASS` or `BENCH FAIL` |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `finish` | the flow stages; each reruns only when the content of its inputs changes, its settings in `flow/settings/` included |
| `make eco` | on the routed database's extracted parasitics (extracted in a session of its own): a clock round (further pads at the clk_pkt, clk_line and clk_reg roots where extraction leaves them over 10 ps ahead of clk_core's mean, clock pins over the slew limit, delay buffers for clk_core registers more than 72 ps ahead of the latest at SS), routed and extracted again, then slew, capacitance, hold and setup repair with the crossings' shift hold (`constraints/shift_crossings.sdc`); each round routes its touched nets alone in sessions of their own; in the chain to `finish` |
| `make recheck` | the router's checker over 20 um tiles round every net that the ECO routed again, in sessions where every net is regular, and a new route of each net that a marker between nets names, beside the marker's other nets kept regular with their wiring; up to three rounds; in the chain to `finish` |
| `make` or `make views` | the hand-off views in `build/rla/views`: GDS, LEF (M1 to M4 open over the monitor keep-out, checked as it is written), a late and an early Liberty model for each of SS, TT and FF (two sessions a corner), SPEF for each corner, final netlist, SDC of modes func and shift |
| `make signoff` | every stage to the final database, then `signoff run signoff/rla.toml` in the background while the views are built and the own checks run beside their bad inputs; fails if any of them fails |
| `make early` | `signoff run --early` on the placed database |
| `make rtl-checks` | the sign-off groups lock, design, bench, mutants and coverage (`make mutants` and `make coverage` run parts of it) |
| `make floorplan-check`, `make scan-check` | the floorplan check on the placed database with its two bad copies, and the scan-chain check on the stitched one with its two bad copies |
| `klayout -zz -rd gds=GDS -rd lyp=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp -rd png=PNG -r scripts/gds_picture.py`; `openroad -python -no_init -no_splash -exit scripts/layout_picture.py DB PNG` (or `clock_tree_picture.py`) | the pictures in `runs/`: the routed GDS with macros, keep-out, straps and signal layers; the cells by unit and slice; the four clock trees |
| `RLA_DB=build/rla/place/rla.odb openroad -exit scripts/unit_slack.tcl` | the worst setup slack of each unit's endpoints at SS on a placed database (run U4) |
| `make area-table` | cell area by unit and class from the synthesized, placed and final databases, with the register banks that load under an enable (`build/area_table.txt`) |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database and views (scan shift, four-state run, clocks, hold buffers, SLVT share, the LEF's obstructions round the keep-out, hold at TT, port timing of the Liberty models), and each on its bad input |
| `python3 scripts/port_slacks.py build/signoff/NAME` | the worst setup and hold slack of each interface at SS, TT and FF from a sign-off run, as a table for `doc/integration.rst` |
| `make port-timing` | the port paths timed on the Liberty models and on the extracted netlist at SS, TT and FF, a session each, failing where the two differ by more than 5 ps |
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

For area, with no change of function, the register banks that load under an
enable now load through clock gates of their own, because their feedback
multiplexers came to 866 um2 of release 1.0's cells (run A1): each member
page record and plain-queue entry, each group of the resequencer's queues,
each entry of the output reader's fetch queue, and the bundle state macro's
write word. The freeze for that is commit dd730ae; synthesis gives
12,223 um2 of cells (run U1).

The mends of the defects at the ports (above) change the slices, the page
store and the register port, and the output queues grow from 32 to 64 pages.
Synthesis of the mends without the bit-mode one gives 12,682 um2 of cells
(run D1). The second round of mends changes the HDLC decoders, the slices'
page close and sweep, the page store's budget, the output reader's page free
and the resequencer's releases, whose queue holds 64 head pages. Placement gives 15,404.0 um2 of cells,
56.74% utilization and +23.9 ps of clk_core setup (run D4). The RTL freeze is
now commit 21f7405.

## Open items

- A known miss of the interface's supported load fails its testbench case,
  which `make known-misses` runs outside the sign-off runs and CI. With 92
  member pages in a slice, plain traffic at the full rate loses lines in
  0.4 us pauses of `np_ready` (`+test=quota +member_pause`: `NO_PAGE` 5).
  Above 40 member pages every plain page holds one line, and the 36 free
  pages do not hold the 31 to 37 lines and frame tails of a pause at the full
  slice rate. No page budget can meet this, since a budget that lets few busy
  channels keep four-line pages runs out with many. The interface bounds
  member pages beside such traffic at 40 a slice, against the `MEMBER_QUOTA`
  of 96 that the architecture sets.
- In bit mode a context sweep sends a page held for the channel's next word
  when the slice is at its page budget or below `LOW_WATERMARK`. If that
  word then takes bits back from the page's last line, the frame ends with
  `np_err` and one byte more than its whole bytes (interface, Context
  sweep). No testbench case drives it.
- The LEF obstructs M5 and up over the whole block, keep-out included, since
  the block's M5 and M6 straps and its signals cross the keep-out. A chip
  router reading it reaches the monitor only on M1 to M4 inside the keep-out.
- The twelve bench runs take about 223 s of simulation on this machine
  (mutant group at b9af0cf; sign-off's note asks for under 40 s); the workload
  run alone drives about 300 us, most of it writing every channel's register
  for the line-rate cases.

- The Liberty models carry the constraints' derate through run-time copies
  of the kit's libraries with scaled cell delays, since `write_timing_model`
  leaves `set_timing_derate` out (OpenROAD issue 4359); net delays carry none.
  On the final database of release 1.0 (run C13) they are at most 3.5 ps
  optimistic at any port. The chip reads each corner's early model for min analysis and keeps the block
  out of its own derate (`doc/integration.rst`); a chip that derates its own
  cells was not tried.
- The recheck stage's box check also reports markers on one net alone, which
  the whole layout does not have: 17 on four ECO nets in C11 and C13, at the same
  places after a trial routed those nets again, and none of them in the sign-off
  routing checks of C9, C11 and C13. The stage lists them and leaves them
  (`runs/c11_eco_recheck.rst`), so a real marker on one ECO net alone would
  reach sign-off without a new route.
- Utilization is 55.87% placed in release 1.0 (run C6), 54.53% at the RTL
  freeze dd730ae (run U1), 55.50% with the first mends of the defects at the
  ports (run D1, the output queues' 896 further flops most of the rise) and
  56.74% with the second and the release queue (run D4), over
  the 53% that the fixed outline was sized for, because the member page
  records added 9.2% of cell area (run C5). Three attempts (runs U1, U2 and
  U4) left dd730ae at 54.53%, listed in `signoff/pending`: the
  flops are 6,375.5 um2 with their scan share of 1,275.1 um2, and latch
  arrays or shallower queues, the remaining levers, would leave full scan or
  change the cycle behaviour. `make floorplan-check` runs the check with
  `--listed utilization`, so that this one item prints as a listed miss and
  does not fail the target.
- Run U3, the first full run of the RTL freeze dd730ae, misses hold at FF
  by 4.5 ps on one scan-chain input path (`scan_in[20]`, in both modes) and
  clk_core's skew limit by 1.7 ps at SS; its ECO timed that port 7.8 ps
  more kindly than sign-off, and moved no late leaf drivers. The mends of
  both (a 15 ps hold margin at the clk_core inputs, the ECO's skew buffers)
  have not yet been through sign-off.
- Detailed routing took 49 min on 14 threads and peaked at 41.8 GB (run C13;
  2 h 55 min on the earlier machine, run C7). The memory follows the share of
  the die that the router has swept, not the thread count or the allocator
  (run M2), so nothing over about 6 GB can run beside it at any thread count.
  The stages up to global route and the ECO run at 4 threads (`THREADS`),
  detailed routing at 14 (`ROUTE_THREADS`, the count of C7's route) and the
  recheck at 8 (`RECHECK_THREADS`, C11's). A stage repeats exactly only at its
  own count.
- The design is about twice the planned 50,000 cells (105,263 placed, run
  C6); the page store alone is about 23,600.
- A bundle whose members mix CRC-16 and CRC-32 is checked correctly, but the
  network processor cannot tell the FCS length of a fragment, so the interface
  asks for one CRC select per bundle (third review, case 5).
- Pages are not packed two bursts to a page when the pool runs low (second
  review, case 2); a line that finds no page is counted and its frame ends with
  `np_err`. The specification now states the load under which the pool cannot
  run out, and `+test=pool` drives a round just past it.
- The burst-bound cases of the second review (case 4) drive one slice at
  2T/5 + 10 issue slots with no word lost (`+test=workload`), but the case
  past the bound uses a burst term of 80 slots, not 11: with that traffic no
  word is lost below a term of about 60 once idle flags take one slot, since
  the bound is sufficient rather than tight. The case therefore checks that a loss is counted, not that one
  starts just past the bound.
- The mutant groups catch 29 of 30 and 17 of 20 in control (bars 85% and
  70%; mutant group at b9af0cf, whose testbench main carries). The four
  survivors show nothing at the ports that the interface fixes: 7 starts
  slice 0's round-robin at lane 2 after a reset, which changes only word
  timing; 91 takes a lane FIFO's flush limit one clk_core cycle early, which
  matters only with a metastable synchronizer, and zero-delay simulation has
  none; 106 loads the register port's access address on every other edge,
  and the held address changes only with the request toggle, two edges
  ahead (`make reg-port-test` passes with it too); 108 turns the page
  store's head read of a slot into a read and a write of the same word,
  which the SRAM model hides. Line and branch coverage is 100% and 100%
  with four written exclusions (coverage group at 5a70fd4).
