Mapping targets by unit, and what holds utilization at 54.5% (run U4)
======================================================================

Run U4 is the third attempt at taking the placed cells of the new design
(commit 23d7982, runs U1 and U2) to 53% utilization of the fixed outline.
U1 gave the enable banks clock gates and mapped the logic for area within
900 ps; the power-recovery trial of U2 shrank cells after placement, and
the tree stage put the area back. U4 asks whether the units that have
slack at placement can give area for it.

What was run
------------

1. The placed database of commit 23d7982 (the placement of U1 and U2,
   SHA-256 09bf5697bf7227ad, which run U3's clean build reproduced) was
   timed at SS with the flow's constraints and estimated wires, and each
   timing endpoint's slack was sorted by the unit that holds it
   (``RLA_DB=build/rla/place/rla.odb openroad -exit
   scripts/unit_slack.tcl``; 56,612 endpoints timed).
2. Two trial syntheses from the same RTL, in scratch copies of the
   repository, gave ``flow/synth.tcl`` a delay target of its own for each
   unit in place of the one 900 ps target:

   - trial A: page store 1,000 ps; resequencer, distributor, output
     reader and register port 1,100 ps; the others 900 ps;
   - trial B: page store 1,100 ps; resequencer, distributor, output reader
     and register port 1,176 ps (the period); register block 1,000 ps; the
     others 900 ps.

   Their placement was started and stopped once the synthesized netlists
   were known, for the reason below.

Slack at placement
------------------

.. list-table:: Worst setup slack of each unit's endpoints at SS, placed database of 23d7982 (estimated wires, ideal clocks)
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Endpoints under 200 ps
     - Endpoints under 400 ps
   * - slices
     - +29.2
     - 551
     - 3,013
   * - lane FIFOs
     - +27.9
     - 56
     - 64
   * - register block
     - +105.7
     - 711
     - 1,062
   * - page store
     - +159.7
     - 1
     - 145
   * - resequencer
     - +292.0
     - 0
     - 113
   * - distributor
     - +303.3
     - 0
     - 693
   * - output reader
     - +346.4
     - 0
     - 2
   * - register port
     - +740.7
     - 0
     - 0

The page store, resequencer, distributor, output reader and register port
hold 1,881.4 um2 of the 6,510.3 um2 of synthesized logic (``make
area-table`` on 23d7982's synthesis), and their paths have 160 to 740 ps to
spare, which made them the candidates.

Result
------

Both trials gave a netlist of exactly the same size as commit 23d7982:
12,223.4 um2, each unit to the tenth of a um2. ABC's own report after
mapping shows why. Every unit whose delay target was raised was already
mapped at its least area well inside 900 ps, so a looser target frees
nothing; the units whose mapping is held by delay are the slices and the
register block, which miss even 900 ps in ABC's model and have the least
slack after placement:

.. list-table:: ABC's delay and area after mapping, commit 23d7982 (target 900 ps) and trial B
   :header-rows: 1

   * - Unit
     - Target (23d7982, trial B)
     - Delay (ps)
     - Logic area (um2)
   * - slice, each
     - 900, 900
     - 1,008 to 1,067
     - 1,003.8 to 1,020.0
   * - register block
     - 900, 1,000
     - 1,120
     - 655.4
   * - page store
     - 900, 1,100
     - 742
     - 1,322.3
   * - lane FIFO, each
     - 900, 900
     - 804 to 810
     - 106.3 to 107.0
   * - resequencer
     - 900, 1,176
     - 707
     - 473.4
   * - distributor
     - 900, 1,176
     - 598
     - 184.5
   * - output reader
     - 900, 1,176
     - 398
     - 154.4
   * - register port
     - 900, 1,176
     - 271
     - 46.3

(Delay and area are ABC's estimates without wires, before the flops are
added; they are the same in trial A.) The placement of the trials was
stopped, since their netlists equal the one already placed. Mapping has no
more area to give at any delay target the placed slack allows. Neither
trial was kept, and ``flow/synth.tcl`` is unchanged.

What holds utilization at 54.53%
--------------------------------

The three attempts leave the placed cells at 13,967.5 um2 (54.53%) on the
fixed core of 64,925.9 um2, 992.4 um2 over the 12,975.1 um2 that 53%
allows beside the macros (21,134.7 um2) and taps (300.9 um2). Run U1's
table of the placed cells gives where that area sits:

.. list-table:: Placed cells of 23d7982 (run U1's table) and what sets each class
   :header-rows: 1

   * - Class
     - Area (um2)
     - Set by
   * - Flops, plain share
     - 5,100.4
     - 17,491 registers of the RTL
   * - Flops, scan share
     - 1,275.1
     - full scan (``doc/spec.rst``, Resets and modes): every flop is an SDFHx1, 0.0729 um2 more than a plain DFFHQNx1
   * - Logic
     - 6,521.7
     - mapped at its least area for the delay it reaches (this run)
   * - Feedback multiplexers
     - 386.6
     - banks of one or two flops a load enable, or whose cone holds read or count logic, where a gate of 0.262 um2 takes out less than it adds
   * - Clock gates
     - 213.1
     - 812 gates
   * - Repair buffers and ties
     - 470.7
     - slew and long wires (2,217 buffers in 975 nets) and the port buffers (398)

The flops are the largest class, and 9,980 of the 17,491 sit in stores
whose size the architecture or the specification sets: the page store's
event queues (2,560: sixteen entries of 40 bits a slice, for the four
passes of up to three events that can be in flight when a slice is
told there is room), its plain queues (896) and free maps (512), the
member page records (1,536: three flags for each of a slice's 128 pages,
since a member keeps its whole residue in the context word), the
distributor's slice queues (672: four words each), the event counters
(640: twenty of 32 bits), the output reader's beat FIFO (588: four entries
of a 128-bit beat with its 19 bits of framing), the lane FIFOs'
show-ahead buffers (528: three words each), the bank write path (2 x 512: a slice's completed line and the
page store's write word, which let a pass write two lines on consecutive
cycles), and the slices' S2 and S5 line registers (2 x 512).

Two ways to take the remaining 992 um2 were weighed and not made:

- Latch arrays in place of the flops of the event queues, plain queues,
  slice queues and page records: a DHLx1 is 0.2187 um2 against 0.3645 um2
  for an SDFHx1, so those 5,664 bits would give about 826 um2. It would
  take them off the scan chains, which full scan, with every register on
  one of the 32 chains (``doc/spec.rst``, Resets and modes), does not allow.
- Shallower queues: the event queues' depth follows from the passes in
  flight, and any queue that fills sooner stalls the slices in cycles where
  they run now. That changes the cycle behaviour at the ports, and the
  workload runs at 39.81 Gb/s against the 39.8 it must reach, with no
  margin to give.

So with the function, full scan, the 23 macros and the outline fixed,
54.53% is the best figure of the three attempts. It is listed in
``signoff/pending`` and in the README.

What was not run
----------------

No placement, tree or routing of the trials, since their netlists equal
the placed one. Neither the latch arrays nor shallower queues were built
or measured; their figure above is the kit's cell areas times the bit
count.
