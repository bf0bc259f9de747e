Receive link aggregator: specification
======================================

The receive link aggregator (``rla``) terminates the receive side of one OC-768
port of the line-card chip. Four 32-bit lanes from the framer carry up to 1,024
channels, 39.8 Gb/s in all. Each channel is bit- or octet-stuffed HDLC (PPP or
Frame Relay) or ATM with AAL5. The block checks every frame, packs it into
64-byte pages, puts multilink fragments back in sequence and sends
channel-tagged bursts to the network processor (NP). Like the engines described
in *Scalable Intel IXA and its Building Blocks for Networking Platforms*
(section "Link Aggregator Family"), it is a small set of context-switched
engines whose per-channel state lives in memory and is packed tightly.

This document is the design. What is seen at the ports and registers, with the
rules the testbench checks, is in the interface specification
(``interface.rst``). Figures marked as estimates rest on the typical-only
views of the kit's fake SRAMs or on cell counts before the first synthesis.

Data flow
---------

Lane words cross from clk_line into clk_core in four two-clock FIFOs. The
distributor moves the head word of each lane into the queue of slice
``chan[1:0]``, so consecutive channel numbers rotate over the slices. A slice
takes one word every two core cycles, runs it against the channel's context
and writes complete 128-bit lines into pages in its own two banks. A closed
page gets a 32-bit descriptor in its reorder slot. Pages of plain channels go
to the slice's output queue. Pages of multilink fragments (MLPPP or MLFR) go to
the resequencer, which releases whole fragments in sequence order. The output
reader sends each page as a burst of one to four 128-bit beats across the
synchronous boundary into clk_pkt and out on the NP link.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Cells (estimate)
   * - Lane FIFO, four
     - ``lane_fifo``
     - line, core
     - 4 x 300
   * - Distributor and slice queues
     - ``distributor``
     - core
     - 2,500
   * - Slice, ``NUM_SLICES``
     - ``slice``
     - core
     - 4 x 8,500
   * - Page store
     - ``page_store``
     - core
     - 2,500
   * - Resequencer
     - ``resequencer``
     - core
     - 3,000
   * - Output reader and NP link
     - ``np_tx``
     - core, pkt
     - 3,500
   * - Register port, configuration, counters
     - ``reg_port``, ``regs``
     - reg, core
     - 3,500
   * - Total
     - ``rla``
     -
     - about 50,000

``NUM_SLICES`` is 4. It may be set to 3 after the first synthesis, in which
case words of channels with ``chan[1:0]`` = 3 are dropped and counted. Each
slice carries 256 channels and 13.6 Gb/s.

Memories
--------

All 23 macros are the kit's fake SRAMs behind wrappers. Every macro input comes
straight from a register and every read output is used in the next stage only.

.. list-table:: Macros
   :header-rows: 1

   * - Role
     - Macro
     - Size (um)
     - Count
     - Area (um2)
     - Port use
   * - Lane FIFO
     - fakeregfile_32x46
     - 6.08 x 16.8
     - 4
     - 409
     - written on clk_line, read on clk_core
   * - Line context
     - fakeram_256x128
     - 16.72 x 84
     - 4
     - 5,618
     - read in even cycles, written in odd cycles
   * - State context
     - fakeram_256x64
     - 16.72 x 42
     - 4
     - 2,809
     - as the line context
   * - Page bank
     - fakeram_256x128
     - 16.72 x 84
     - 8
     - 11,236
     - written by its slice, read by the output reader
   * - Bundle state
     - fakeram7_128x64
     - 16.72 x 21.6
     - 1
     - 361
     - read and written in alternate cycles
   * - Reorder slots
     - fakeram7_256x32
     - 8.36 x 42
     - 2
     - 702
     - even pages in one, odd pages in the other
   * - Total
     -
     -
     - 23
     - 21,135
     -

Every macro has a clock-to-output delay of 218 ps and a setup time of 50 ps in
its only (typical) view. We add a 10% derate to both, so timing through a
macro is budgeted at 240 ps and 55 ps.

A lane FIFO word holds data (32 bits), channel (10), start, lost and two even
parity bits. The lanes have no back-pressure, so a full FIFO drops words and
counts them. As soon as it has room again it writes a loss marker naming the
first channel that lost a word. That channel's frame then ends in error, and
other channels that lost words in the same overflow are caught by their CRC.

Slice ``s`` owns pages ``128s`` to ``128s+127``. Line ``l`` of page ``p`` lies
in bank ``2s + l[0]`` at row ``{p[6:0], l[1]}``, so a burst alternates banks.
Page 511 is never allocated and serves as the null link, which leaves slice 3
with 127 pages.

The state context word holds exactly 64 bits, which it does only because the
modes share bits.

.. list-table:: State context
   :header-rows: 1

   * - Field
     - Bits
   * - Mode (off, HDLC bit-stuffed, HDLC octet-stuffed, ATM)
     - 2
   * - CRC-32 select (HDLC)
     - 1
   * - Multilink member and bundle number
     - 1 + 7
   * - CRC residue
     - 32
   * - Open page, and line state (none, line 0 to 3 open, closed awaiting link)
     - 7 + 3
   * - Line fill in bits
     - 7
   * - Protocol state (HDLC: in frame, count of ones or escape flag)
     - 4

Each mode lends its unused bits to the flags it needs. A plain HDLC channel
keeps its first-page flag and its sweep mark in the bundle bits. A multilink
member is limited to CRC-16 and keeps the head page of its open fragment, a
head-registered flag and its sweep mark in residue bits 31:16. ATM keeps its
delineation state, consecutive-cell count, cell byte offset and first-page
flag in the member, bundle and protocol bits, and its sweep mark in fill bits
that byte packing leaves free.

The line context holds the partial line. An ATM channel in HUNT keeps its last
four bytes there for the header search. A reorder slot holds the burst tag
(channel, or bundle with a flag), the line count (zero for an end-only burst),
the bytes in the last line, start, end and error flags and the next page of
the same fragment. A bundle state word holds the expected sequence number
(24 bits) and a window of four fragment heads, each a page and a complete
flag. That is exactly 64 bits, so "no expected number yet" has to be coded in
a combination that is otherwise unused, for instance a null page with its
complete flag set in window slot 0. Bundle format and enable are registers.

Slice pipeline
--------------

A slice issues in every even core cycle. In each issue slot it takes, in this
order of priority, the second pass of a word (see below), a register operation,
a queue word or a step of the context sweep.

.. list-table:: Pipeline
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - S0 issue
     - 0, even
     - Pop the slice queue, read both context macros at ``chan[9:2]``, compare
       the channel with the words in S2 and S4
   * - S1 context
     - 1
     - Select the newest context. Destuff, unescape or delineate
       (``hdlc_bit_decode``, ``hdlc_octet_decode``, ``atm_decode``), giving 0
       to 32 payload bits and the events (flag, abort, cell edge, start, lost)
   * - S2 pack
     - 2
     - Fill loop. Merge the payload into the partial line, hand out a full
       line, align the newly completed bytes for the CRC
   * - S3 CRC
     - 3
     - Residue loop. Select the residue and fold 0 to 4 bytes through CRC-16
       or CRC-32
   * - S4 frame
     - 4
     - End-of-frame checks, multilink header from a frame's first line, bank
       write, page close and allocation, slot and multilink events
   * - S5 write-back
     - 5, odd
     - Write both context macros

The issue choice and the macro address are settled in the odd cycle before, so
the address reaches the macros from a register.

Forwarding
~~~~~~~~~~

A channel's next word can issue two cycles after its last, long before the
older word writes back. Every field is therefore taken from the newest older
word of the same channel, at the last stage where that word still holds it:

- A field made in S1, S2 or S3 is taken in the stage that uses it, from the
  older word two stages ahead.
- A field made in S4 (open page, line state, head page, first-page flag) is
  taken at S3 from the older word in S5, because that word leaves the pipeline
  before the younger one reaches S4.
- When the only older word is four cycles ahead, the word in S5, whose fields
  are all final, supplies every field at S1.
- The macro's value is used only when no older word of the channel is in
  flight.

For example, let words A and B of channel 17 issue in cycles 0 and 2. In
cycle 3, B is in S1 and takes A's protocol state from S3. In cycle 4, B is in S2
and takes A's fill and partial line from S4. In cycle 5, B is in S3 and takes
A's residue and A's page and line state from S5. If B had issued in cycle 4
instead, it would find A in S5 at its own S1 and take everything there. A word
issued in cycle 6 reads what A wrote in cycle 5. The S0 compare against S2 and
S4 finds these cases, and its result is registered, so the selects are ready
at the start of each stage.

A register operation enters an issue slot like a word, so it is ordered with
the channel's words and is forwarded the same way. A change of a field that
the channel uses (mode, member flag, the CRC select of a plain HDLC channel,
the bundle of a member) ends the frame in progress with an error.

Two passes for one word
~~~~~~~~~~~~~~~~~~~~~~~

An HDLC word can end one frame and carry bytes of the next, because flags are
shared and frames follow back to back. The decoder then reports ``again`` with
the bit or byte position after the closing flag, and the slice issues the same
word once more in its next slot. Such a word costs two issue slots. With
octet-stuffed frames of L bytes and one shared flag, three frames in four end
like this, so up to one word in (L + 1)/4 takes two slots. The throughput and
the slice burst bound below count slots, not words.

Pages
~~~~~

Lines of 16 bytes fill 64-byte pages. A page is allocated when a channel's
first line of that page completes, or at the frame end for a partial first
line. A plain page closes after four lines, at the frame end, or after every
line while the slice has fewer free pages than ``LOW_WATERMARK``. A frame end
that finds its last page already closed sends an end-only burst, one beat with
no valid bytes, to carry ``np_eop`` and ``np_err``.

A multilink member's pages are held until the fragment can be released in
order. A member page that fills mid-fragment waits, closed, until the next page
is allocated, so that its slot can be written with the link. The low-watermark
rule does not apply to it. Pages held by fragments are capped at
``MEMBER_QUOTA`` per slice (96 of 128 at reset). A fragment that cannot get a
page ends in error and its pages are freed.

After ``rst_core_n`` each slice writes all 256 contexts to off (512 cycles)
before it accepts words or register operations. A timer starts a context sweep
every ``CTX_SWEEP`` x 1,024 cycles. The sweep visits every context in idle
issue slots and closes a page that has seen no line since the previous pass,
so a stalled channel cannot hold pages.

Page store
----------

The page store owns the eight banks, the two slot macros, one 128-bit free map
per slice, a member bit per page and a member-page count per slice.

- Bank writes come from the slices as registered requests and reach the macro
  one cycle later, always in an odd cycle. A bank write wins over a read of the
  same bank in the same cycle, and the read is retried.
- A page freed in cycle t can be allocated from cycle t + 2 on.
- Each slice has an eight-entry event queue (slot writes, multilink
  registrations and ends) and a 32-entry plain output queue. A slice issues a
  queue word or a sweep step only while its event queue has six free entries.
  When the output queue is full, that slice's event queue stops draining.
- One arbiter serves both slot macros (even pages in ``u_slot0``, odd pages in
  ``u_slot1``, row ``page[8:1]``) for the slice event queues, the output reader
  and the resequencer. A page reaches the output queue or the resequencer only
  after its slot is written.
- Multilink events of a slice are passed to the resequencer only after all
  earlier entries of that slice are done.

Resequencer and multilink
-------------------------

A member channel (``member`` = 1, bundle b) carries fragments of bundle b and
may also carry plain frames. A frame is a fragment when its first four bytes
are FF 03 00 3D (MLPPP formats) or when its first byte has C (bit 5) = 0
(MLFR). Otherwise it is a plain frame of the channel.

.. list-table:: Multilink headers
   :header-rows: 1

   * - Format
     - Header
     - Sequence space
   * - MLPPP long
     - byte 4 = {B, E, 6'b0}, bytes 5 to 7 = seq[23:0]
     - 2^24
   * - MLPPP short
     - byte 4 = {B, E, 2'b0, seq[11:8]}, byte 5 = seq[7:0]
     - 2^12
   * - MLFR
     - byte 0 = {B, E, C, 1'b0, seq[11:8]}, byte 1 = seq[7:0]
     - 2^12

The slice registers a fragment at its first line (bundle, sequence number, B
and E, head page) and reports its end with the head page, the last page and
the error status. The resequencer reads the bundle's state word, updates it and
writes it back, taking one event every two cycles with the same forwarding rule
as a slice. It applies these rules:

- The first fragment after the bundle is enabled, or after a write to
  ``BUNDLE_CFG``, sets the expected number E.
- A fragment numbered n with E <= n <= E+3 takes window slot n-E. If that slot
  has already started, the newcomer is a duplicate, dropped and counted in
  ``ML_LATE``.
- A fragment numbered before E (within half the sequence space) is late,
  dropped and counted in ``ML_LATE``.
- A fragment numbered n >= E+4 declares E lost (``ML_LOST``) if slot 0 has not
  started, and the window moves up by one, releasing complete fragments in
  order. This repeats until n fits or slot 0 has started. If slot 0 has
  started, the newcomer is dropped (``ML_WINDOW``).
- When slot 0 is complete, it is released and the window moves up.
- A disabled bundle drops its fragments (``ML_DROP_ERR``). A fragment ended by
  a CRC error, an abort, the quota or the sweep is dropped and counted in
  ``ML_DROP_ERR``, and its number is later declared lost.
- Pages of a fragment that is still open are never freed. A dropped or lost
  fragment's chain is freed when its end event arrives, by walking its slots.

A released fragment leaves whole, all its pages back to back in page order,
with ``np_bundle`` = 1 and ``np_chan`` = {3'b0, b}. A timer starts a bundle
sweep every ``BUNDLE_SWEEP`` x 1,024 cycles. Each bundle has an activity bit.
A bundle that has seen no event for a whole interval, whose slot 0 has not
started and which has a complete fragment behind it, gets E declared lost
(``ML_LOST``). A started expected fragment is never timed out this way, so a
slow member link is waited for.

Members use CRC-16 only. The CRC-32 select of a member is ignored, because
residue bits 31:16 hold the head page of the open fragment. This is an open
deviation from the requirements (see Open items).

Supported multilink load
~~~~~~~~~~~~~~~~~~~~~~~~

The window holds four fragments, so a bundle may have at most four member
links with fragments in flight. More precisely, a fragment numbered n must not
register (its first 16 bytes received, or its end if it is shorter) before
every fragment numbered n-4 or lower has ended. With three or four member
links of one rate, equal fragments and round-robin sending, that leaves a
differential delay between the links of less than the time of 16 bytes on one
link (83 us on a T1, 62 us on an E1). With two links it leaves one fragment time more. Fragments of unequal
length use up the same margin, because a link that sends a short fragment runs
ahead by the difference.

As an example of the failure, take four T1 members with 256-byte fragments
and link 0 delayed by 100 us. Fragments n+5 to n+7 register on links 1 to 3
while n is still open on link 0, so they are dropped (``ML_WINDOW``). Their
numbers are then declared lost (``ML_LOST``), and from then on most fragments
of the bundle are lost.

Member pages count against ``MEMBER_QUOTA`` from the first line of a fragment
until the NP takes its last beat. A fragment holds one page per started 64
bytes. A slice's member pages are thus the sum over the fragments of its member
channels that are open, waiting in a window or on their way out. With
fragments of up to 64 bytes, at most 96 member channels of a slice can be
receiving at once, fewer while windows hold complete fragments. For instance
128 bundles of four T1 members spread over the slices put 128 member channels
in each slice, which exceeds the quota and ends fragments with ``ML_QUOTA``.

Output reader and NP link
-------------------------

The output reader takes bursts round-robin from the four plain queues and from
the fragments released by the resequencer. For each burst it reads the slot,
then one line every two core cycles, which matches one beat per clk_pkt cycle.
The slot of the next burst must be read while the lines of the current burst
are read, so bursts follow each other without a gap. Otherwise every burst
costs a beat time more, and 40-byte frames would need 486 M beat times per
second against 425 M.

Since the slices write their banks in odd cycles only, the reader places its
bank reads in even cycles and no read is retried in normal operation.

Beats enter a four-entry synchronous FIFO read on clk_pkt. All core to pkt
paths are timed as single core cycles, without multicycle paths. A skid buffer
at the pins keeps ``np_ready`` on a few registers near the east edge, and every
``np_`` output comes from a register.

A page is freed only when the NP has taken its last beat (``np_valid`` and
``np_ready``), which is reported back into clk_core. The reader keeps the pages
that are sent but not yet taken, at most eight. The count of beats taken is
kept in registers that ``rst_pkt_n`` does not clear, so after a pkt reset the
link resumes at the first beat that the NP has not taken. The core reset clears
them (synchronized into clk_pkt).

Throughput
----------

One slice takes 32 bits every two cycles at 850 MHz, which is 13.6 Gb/s, so
four slices carry 54.4 Gb/s against the 39.8 Gb/s of the lanes
(4 x 32 bits x 311.04 MHz). The lanes bring 1.464 words per core cycle, which
is 73% of the issue slots of four slices and 98% of three. Two-slot words add
to this. Octet-stuffed frames of 40 bytes need up to 1.61 slots per cycle,
80% of four slices but 107% of three. Three slices are therefore guaranteed
only 32.6 Gb/s (see the slice burst bound).

The NP link moves 425 M beats per second of 16 bytes. A frame of L bytes needs
ceil(L/16) beats, plus one end-only beat when its last line completes before
its end is seen. At the full line rate of 4.98 GB/s of line bytes and one
flag per frame:

.. list-table:: NP link load at full line rate
   :header-rows: 1

   * - Frame (bytes)
     - Beats
     - Beats per second
     - Link load
   * - 33
     - 3
     - 439 M
     - 103%
   * - 40
     - 3
     - 364 M
     - 86%
   * - 48, with an end-only beat
     - 4
     - 406 M
     - 96%
   * - 64, with an end-only beat
     - 5
     - 383 M
     - 90%
   * - 1,500
     - 94
     - 312 M
     - 73%
   * - ATM, per 53-byte cell
     - 3
     - 282 M
     - 66%

Frames of 40 bytes and more therefore fit at full rate, with the 48-byte frame
the worst case at 96%. Some shorter lengths do not, for instance 33 bytes at
103% or 16 bytes with an end-only beat at 138%. The other shared resources
have more room. The slot macros see at most one write per closed page
and one read per burst, under 0.8 G accesses per second against 1.7 G. The
resequencer takes two events per fragment, 243 M per second with 40-byte
fragments against 425 M. A pause of ``np_ready`` is absorbed by the output
queues of 32 pages per slice, which hold 1.6 us of line traffic in full pages
and 0.4 us when pages close after every line. After that the slices stop
taking words and the lane FIFOs fill.

Slice burst bound
-----------------

Count issue slots: one per word, two for a word that ends an HDLC frame and
carries bytes of the next, and one per register access to a channel of the
slice. The block loses no lane word when, in every window of T core cycles,
the four lanes together bring at most

    2T/5 + 10

slots for any one slice. At 2/5 of a slot per cycle this is 10.9 Gb/s of lane
data per slice, 80% of its 13.6 Gb/s. The bound is sufficient, not necessary.
We derive it from the buffering that one lane really has:

1. A slice serves one slot every two cycles. Arrivals at 2/5 of a slot per
   cycle leave 1/10 of a slot per cycle to work off a burst, so a burst of 10
   slots is gone within 100 cycles, and no slice queue stays full for longer.
2. The excess can sit in a single lane. When lanes 0 and 1 carry only slice 0's
   channels, the backlog is held in those two FIFOs and the other two stay
   empty. Only one FIFO can be counted. It has 32 entries. The write side sees
   the read pointer two to three line cycles (about eight core cycles) late,
   so words read in that time still count as held. A lane at its largest
   backlog is read at most once per slice slot, so this costs at most four
   entries, and about two words are held in normal running. That leaves 26
   entries for a burst.
3. While a lane's head waits for a full slice queue, every word written behind
   it waits too (head-of-line blocking). Round-robin gives the waiting head one
   of every four words the queue accepts, and the queue accepts a word each time
   the slice finishes one, at most four cycles for a two-slot word, so the head
   waits at most 16 cycles. A lane in which a fraction f of the words goes to
   the congested slice then moves one word per 16f + 2(1 - f) cycles and grows
   by at most 0.366 - 1/(16f + 2(1 - f)) words per cycle, for at most 100
   cycles. Its words for that slice are part of the 10-slot excess, so it also
   holds at most 10/f words. The smaller of the two limits is largest at
   f = 0.42, with 24 words, within the 26 free entries.

The rate term must stay below one half. At a full half, a slice can be kept
congested for good by three lanes, and a fourth lane that sends it half of its
words falls further behind on every word it sends there, so head-of-line
blocking fills that lane however small the burst term is. The burst term counts
one FIFO, not four, for the reason in step 2.

These framer channel orders meet the bound:

- Channel c on lane c mod 4. Each slice is fed by one lane at 0.366 words per
  cycle and no two lanes share a slice, so there is no blocking between lanes.
  That leaves 0.034 slots per cycle plus 9 for two-slot words, that is about
  one word in eleven on average and no more than nine above that in any window.
- Every lane in channel-number order (consecutive words of a lane rotate over
  the four slices), with any phase between the lanes. Each slice gets at most
  one word per lane every 10.9 cycles, so at most four slots at once and 0.366
  words per cycle. That leaves six slots plus 0.034 per cycle for two-slot
  words.
- Any mixture in which, over every window, each slice receives at most a
  quarter of every lane's words (plus one), by the same arithmetic.

Frames of 40 bytes and more meet the rate term with about 2% of the slots to
spare, so their frame ends must not bunch. Identical frames started together
on many channels are the case to avoid. With 256 channels per lane in number
order, all sending 40-byte frames from the same start, every word of one round
ends a frame. A slice then receives 512 slots in 700 cycles against a bound of
290 and a service of 350, and each lane ends about 80 words behind, so words
are lost. A workload must stagger frame lengths or start times.

An earlier form of this bound, 0.5T + 132, admits traffic that overflows. Lanes
0 and 1 carrying only slice 0's channels for 400 cycles bring 292 words, within
its 332. The slice serves 200, so each of the two lanes must hold about 44 and
both overflow. Its rate term of one half also leaves the head-of-line case
above open.

With three slices the same bound holds per slice. The guaranteed load is then
3 x 10.9 = 32.6 Gb/s, and full line rate is not guaranteed.

Timing budgets
--------------

All figures are at SS (0.63 V, 100 C) with the kit's RVT cells unless stated,
using delays read from the Liberty tables at the loads and slews of each step.
They are estimates until the first synthesis.

S3 residue loop
~~~~~~~~~~~~~~~

The residue loop runs from the residue register of the older word in S5 back
into the S3 output register. Folding four bytes through CRC-32 makes each new
residue bit the XOR of up to 17 old residue bits and 17 data bits. The data
part does not depend on the residue and is reduced in parallel from the S2
register, so the loop sees a tree of 18 leaves. A residue bit fans out to about
100 XOR inputs over the nine results (no byte, one to four bytes of CRC-16 or
CRC-32), which are then selected by the byte count and the CRC select.

.. list-table:: S3 loop, one clk_core cycle
   :header-rows: 1

   * - Step
     - ps
   * - Clock to Q (DFFHQNx1)
     - 91
   * - Residue select: forwarded, carried or initial value (AO222x2)
     - 82
   * - Fan-out buffers, two levels (BUFx4)
     - 131
   * - XOR tree, six levels (XOR2xp5)
     - 351
   * - Result select, two levels (AOI222xp33, NAND3xp33)
     - 117
   * - 5% OCV on the cells above
     - 39
   * - Local wire allowance
     - 20
   * - Setup (DFFHQNx1)
     - 56
   * - Setup uncertainty
     - 35
   * - Total
     - 922
   * - Period
     - 1,176
   * - Slack
     - 254

The loop closes in RVT with 254 ps, about four gate levels, to spare. In LVT
the same total is 685 ps. Nothing that can be computed without the residue is
left in S3, and the frame check against the good residue is done in S4 from the
registered residue.

S1 path from the context macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1 starts at the read outputs of the context macros and ends in the S2
registers, so the macro's clock-to-output delay takes the place of a register.

.. list-table:: S1 path, one clk_core cycle
   :header-rows: 1

   * - Step
     - ps
   * - Period
     - 1,176
   * - Setup uncertainty
     - -35
   * - Macro clock to output, 218 ps with 10% derate
     - -240
   * - Wire from the macro pins (about 50 um)
     - -25
   * - Setup (DFFHQNx1)
     - -56
   * - Left for cells, before 5% OCV
     - 820
   * - Left for cells, after 5% OCV
     - 781

That is about 14 levels of RVT logic at 55 ps a level, 18 of LVT at 42 ps or
23 of SLVT at 33 ps. The macro clock pins are tapped about 50 ps ahead of the
registers (see Clocks), which adds about one level once the clock tree shows
it. The newest-context select takes two of these levels, so the decoders have
about 12 RVT levels or 16 LVT levels. If the flow applies the 5% OCV on top of
the macro derate, the macro takes 252 ps and the budget loses a quarter of a
level. The resequencer's bundle-state stage after ``u_bundle_ram`` has the same
budget.

Other paths
~~~~~~~~~~~

- Register to macro input: 91 ps clock to Q, 25 ps of wire and 55 ps of derated
  setup, plus 50 ps for the early macro clock, about 220 ps of 1,176.
- clk_core to clk_pkt: one core period less the uncertainty and up to 40 ps of
  insertion difference between the two trees, about 950 ps for logic and wire.
- Ports: see the table below.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock (ps)
     - Outside the block (ps)
     - Left inside (ps)
   * - ``lane_*`` inputs
     - clk_line, 3,215
     - 1,125
     - 1,993 after 97 ps uncertainty
   * - ``np_*`` outputs
     - clk_pkt, 2,353
     - 1,175
     - 1,107 for clock insertion, clock to Q and wire
   * - ``np_ready`` input
     - clk_pkt, 2,353
     - 1,295
     - 987 after 71 ps uncertainty
   * - ``reg_*`` inputs and outputs
     - clk_reg, 20,000
     - 8,000
     - 11,400 after 600 ps uncertainty

The external minimum delays are zero, so every input register whose clock
arrives later than the input needs hold delay at FF. If the port registers see
about 200 ps of insertion at FF, each input needs about four HB4xp67 cells
(0.4 um2), about 100 um2 over the 230 or so data inputs. That is a quarter of
the hold-buffer allowance of 10% of cell area (estimate). The 2,500 macro
inputs get their hold margin from the early macro clock instead.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Pin
     - Drives
   * - clk_core
     - 1,176.4
     - 35
     - south, middle
     - slices, page store, resequencer, output reader, FIFO read sides
   * - clk_pkt
     - 2,352.8, rising edges aligned with clk_core
     - 71
     - south, beside clk_core
     - NP link
   * - clk_line
     - 3,215.0
     - 97
     - west, among the lanes
     - FIFO write sides
   * - clk_reg
     - 20,000
     - 600
     - north, among the register pins
     - register port

Hold uncertainty is 10 ps. In mode shift all four pins run at 10,000 ps in
phase with 300 ps of setup uncertainty. clk_core and clk_pkt form one related
pair, and all paths between them are single core cycles. clk_line and clk_reg
are asynchronous. Their crossings go through the lane FIFOs (Gray pointers, one
``sync_bit`` per bit), the register port (a request toggle with the address and
data held stable, and a completion toggle) and ``reset_sync``. They are bounded
with ``set_max_delay -datapath_only`` of one clk_core period and
``set_false_path -hold``.

Insertion delay is at most 350 ps on clk_core and clk_pkt, within 40 ps of each
other, and skew at most 80 ps per domain. The clk_pkt tree is padded to match
clk_core. Macro clock pins are tapped about 50 ps ahead of the registers that
drive them, so that their 2,500 inputs need no hold buffers.

Clock gates are the kit's ICG behind ``clock_gate``, with ``scan_en`` as the
test enable. They serve wide register banks that load rarely: configuration,
the output reader's resend store, the resequencer's window registers and slice
stage registers that are idle half the time.

Resets and modes
----------------

Each domain has an active-low reset pin (``rst_core_n``, ``rst_pkt_n``,
``rst_line_n``, ``rst_reg_n``). It passes through a two-flop ``reset_sync`` in
its own clock and is used synchronously, because the kit's scan flops have no
asynchronous reset. In ``test_mode`` the synchronizer is bypassed so that scan
controls the reset. A lane FIFO is flushed from both sides when either side is
in reset. After the core reset every slice and the resequencer sweep their
macros before ``STATUS`` reports ready. What each reset does at the ports is
specified in the interface.

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` has both
at 1. There are 32 scan chains whose lengths differ by at most one flop, built
by location, with a lockup latch wherever a chain passes from one clock tree to
another. At an estimated 12,000 to 15,000 flops a chain holds 375 to 470 flops,
and one load takes under 5 us at 100 MHz. ``scan_out`` is tied to 0 in the RTL
and the chains are stitched in the layout.

Floorplan
---------

The core is sized so that cells, tap cells and macros fill 53% of it at 1.2:1.

.. list-table:: Core area (estimate until the first synthesis)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 23 macros
     - 21,135
   * - 50,000 cells at 0.08 to 0.10 um2
     - 4,000 to 5,000
   * - Tap and end cells (about 10,000 at 0.029 um2)
     - 300
   * - Total
     - 25,435 to 26,435
   * - Core at 53%
     - 47,990 to 49,880

We take a core of 243.0 x 202.5 um (4,500 sites of 0.054 um by 750 rows of
0.27 um), 49,208 um2, which gives 51.7% to 53.7% over the range and 52.7% at
0.09 um2 a cell. The core is resized after the first synthesis to bring the
figure to 53%. Margins of 2.592 um west and east and 2.16 um north and south
keep the die at 1.2:1 as well, 248.184 x 206.82 um. All coordinates below are
die coordinates in um.

The keep-out is 25 x 25 um, centred a third of the die width from the west edge
and at mid-height, at (82.7, 103.4). It has a placement blockage and routing
blockages on M1 to M4. Signals use M1 to M7. The macros block M1 to M4 only,
so signals pass over them on M5 to M7.

The west half holds the lane FIFOs, the distributor and the slices, three
quarters of the logic, with their eight context macros on the north and south
edges. The logic needs about 3,400 um2 of cells (37,700 cells), and the west
half has about 15,100 um2 free after its macros and the keep-out, 22% density.
Slices 0 and 1 sit above the keep-out and slices 2 and 3 below it. Each edge
group is, from the west: the state macro of the first slice, a pin channel,
the two line macros back to back, a pin channel and the state macro of the
second slice. Pins face the channels, and the group ends 72 um into the core
(66.9 um of macros and two 2.5 um channels). The read outputs lie at one end of
the pin side, and the macros are flipped so that this end faces the middle
band, where S1 starts. North macros are placed R0 or MY, south macros MX or
R180. None is turned by 90 degrees.

The lane FIFOs stand in a column about 4 um in from the west edge beside the
lane pins, pins facing east. The eight banks stand on the north and south edges
of the east half in back-to-back pairs with pin channels between them, followed
by the slot macros and the bundle macro. The page store sits in the middle band
between the bank rows, and the resequencer and output reader between the banks
and the NP pins. The east half has about 12,300 um2 free for about 1,100 um2 of
cells. The context, bank, slot and bundle macros sit flush with the north or
south core edge.

::

     y=206.8 +--------------------------------------------------------------------------+
             | MS0 |   ML0  ML1   | MS1 |  reg pins   | B0  B1 | B2  B3 |SL0|BND |      |
             |_____|              |_____|  regs       |        |        |   |____|      |
             |     |              |     |             |        |        |___|           |
     y=120.7 |     |______________|     |             |________|________|               |
      lane   | FIFOs   distributor        +--------+     page store            np_tx    | NP
      pins   |   slices 0 and 1 above     |keep-out|     resequencer                    | pins
      (W)    |   slices 2 and 3 below     +--------+                                    | (E)
     y=86.2  |      ______________                     ________ ________                |
             |_____|              |_____|             |        |        |___            |
             | MS2 |   ML2  ML3   | MS3 |             | B4  B5 | B6  B7 |SL1|           |
     y=0     +--------------------------------------------------------------------------+
              x=0                 x=74.5     clock, reset and scan pins (S)   x=248.2

   Not to scale.
   MSn, MLn  state and line context macros of slice n (x 2.6 to 74.5)
   Bk        page banks (x 131 to 201), SL0/SL1 reorder slots, BND bundle state
   keep-out  x 70.2 to 95.2, y 90.9 to 115.9

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Pins
     - Band
     - Length (um)
     - Pitch (um)
   * - West
     - 178: lanes (176), ``clk_line``, ``rst_line_n``
     - middle third
     - 68.9
     - 0.39 (8 M4 tracks)
   * - East
     - 150: NP link (149), ``rst_pkt_n``
     - middle third
     - 68.9
     - 0.46 (9 M4 tracks)
   * - North
     - 85: register port (83), ``clk_reg``, ``rst_reg_n``
     - middle
     - 248.2
     - 0.47 in a 40 um group
   * - South
     - 69: ``clk_core``, ``rst_core_n``, ``clk_pkt``, ``scan_en``,
       ``test_mode``, ``scan_in[31:0]``, ``scan_out[31:0]``
     - middle
     - 248.2
     - 0.51 in a 35 um group

West and east pins are on M4 (0.048 um pitch), north and south pins on M5
(0.048 um pitch). On the west edge the state macros end at y = 44.2 and start
at y = 162.7, so the whole middle third is free of macros. On the east edge the
macros end about 20 um short of the edge.

The macros draw 2.0 mW per 256x128 and 1.2 mW per other macro, 37.2 mW in all,
for the static IR-drop budget of 3% per rail.

Model checking
--------------

The resequencer's ordering rules are a main job of the block, so they are
model-checked in Murphi before its RTL is written, at the smallest size at
which requests collide. ``make model`` runs the models outside CI.

- The message model (``model/murphi/ml_order.m``) holds two member links of one
  bundle, their registration and end events, the bundle window, the sweep and
  the page frees. A message that a state does not expect
  is an error. It checks that fragments are released in sequence order, that
  no page is freed twice or while its fragment is still open, that every page
  is freed in the end, and that there is no deadlock.
- The pipeline model (``model/murphi/reseq_pipe.m``) follows the bundle-state
  read, update and write-back cycle by cycle, with its forwarding and the
  stalls that this specification states.
  It checks that every event sees the state that the events before it left.

Results, the decisions the models forced and what each model leaves out are
added here when the runs are complete.

Open items
----------

- Members use CRC-16 only. The requirements give every HDLC channel CRC-16 or
  CRC-32, so members cannot use CRC-32. This is an open deviation.
- When a slice runs low on pages, a page closes after every line and holds 16
  of its 64 bytes. If all channels complete a line in one round at line rate,
  the pool runs out. A line without a page is counted in ``NO_PAGE`` and its
  frame ends with ``np_err``, but packing several lines of different channels
  into one page is still open.
- The multilink window of four allows a differential delay of only 16 bytes'
  time between three or four member links (see Supported multilink load).
- ``MEMBER_QUOTA`` allows at most 96 member channels of a slice to receive
  one-page fragments at once, fewer than 128 bundles of four links need.
- Three slices are guaranteed 32.6 Gb/s, not the full line rate.
- Area, timing and power figures are estimates until the first synthesis and
  rest on the typical-only macro views.
