Receive link aggregator: interface
==================================

This is what the framer, the network processor (NP), the host and the test
equipment see of the block, with every rule the testbench checks. The design
behind it is in the specification (``spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock (850 MHz) and its active-low reset
   * - ``clk_pkt``, ``rst_pkt_n``
     - in
     - 1
     -
     - NP link clock (425 MHz, rising edges aligned with ``clk_core``) and
       its reset
   * - ``clk_line``, ``rst_line_n``
     - in
     - 1
     -
     - lane clock (311.04 MHz, asynchronous) and its reset
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 1
     -
     - register port clock (50 MHz, asynchronous) and its reset
   * - ``lane_valid``
     - in
     - 4
     - clk_line
     - lane i carries a word in this cycle
   * - ``lane_start``
     - in
     - 4
     - clk_line
     - first word of the channel after the framer (re)started it
   * - ``lane_chan``
     - in
     - 40
     - clk_line
     - channel of lane i in ``[10i+9:10i]``
   * - ``lane_data``
     - in
     - 128
     - clk_line
     - data of lane i in ``[32i+31:32i]``
   * - ``np_valid``
     - out
     - 1
     - clk_pkt
     - a beat is offered
   * - ``np_ready``
     - in
     - 1
     - clk_pkt
     - the NP takes the beat
   * - ``np_data``
     - out
     - 128
     - clk_pkt
     - beat data, first byte in ``[127:120]``
   * - ``np_chan``
     - out
     - 10
     - clk_pkt
     - channel, or ``{3'b0, bundle}`` when ``np_bundle`` = 1
   * - ``np_bundle``
     - out
     - 1
     - clk_pkt
     - the burst is a multilink fragment of bundle ``np_chan[6:0]``
   * - ``np_sop``, ``np_eop``
     - out
     - 1
     - clk_pkt
     - first beat of a frame, last beat of a frame
   * - ``np_err``
     - out
     - 1
     - clk_pkt
     - the frame ended in error (with ``np_eop`` only)
   * - ``np_bytes``
     - out
     - 5
     - clk_pkt
     - valid bytes in the beat, 0 to 16
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - clk_reg
     - access request, write when 1
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in mode func, 1 in mode shift
   * - ``scan_in``
     - in
     - 32
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - scan chain outputs (0 in the RTL, connected once the chains are
       stitched)

Every ``np_`` output and ``reg_ack`` and ``reg_rdata`` come straight from a
register. Every input is sampled on the rising edge of its clock.

.. list-table:: Timing at the pins
   :header-rows: 1

   * - Ports
     - Clock period (ps)
     - Timing outside the block
   * - ``lane_*``
     - 3,215.0
     - valid from 1,125 ps after an edge until the next edge
   * - ``np_*`` outputs
     - 2,352.8
     - valid at the pins 1,175 ps before the next edge
   * - ``np_ready``
     - 2,352.8
     - valid at most 1,295 ps after the edge
   * - ``reg_*``
     - 20,000
     - inputs valid from 8,000 ps after an edge, outputs valid at the pins
       8,000 ps before the next edge
   * - other ports
     -
     - 30% of the clock period each way

The NP link ports are timed to the ``clk_pkt`` pin, which the chip drives from
the same PLL as ``clk_core``. In mode shift all four clock pins run at 100 MHz
in phase.

Lanes
-----

On each rising edge of ``clk_line`` lane i carries a word when
``lane_valid[i]`` is 1. The framer may send on every lane in every cycle, and
the block applies no back-pressure. A channel must be carried on one lane at a
time. Words of one channel on two lanes are processed in an order that is free.

Bytes are in line order from ``[31:24]`` down to ``[7:0]``. A bit-stuffed
HDLC channel sends each byte least significant bit first, so the bit stream of
a word is bits 24 to 31, then 16 to 23, 8 to 15 and 0 to 7.

``lane_start`` marks the channel's first word after the framer (re)started it.
Any frame in progress on that channel ends with an error, HDLC restarts by
hunting for a flag, and ATM restarts in HUNT.

Channel c is served by slice ``c[1:0]``. With three slices, words of channels
with ``c[1:0]`` = 3 are dropped and counted in ``NO_SLICE``.

A lane FIFO that is full drops the word and counts it. As soon as it has room,
it passes a loss marker that names the first channel that lost a word, and the
count is added to ``LANE_LOST`` of the lane. That channel's frame in progress
ends with an error, and the channel restarts as after ``lane_start`` (HDLC
hunts for a flag, ATM goes to HUNT).
Other channels that lost words in the same overflow are not named, and their
frames fail the CRC. A word found with bad parity when it leaves the FIFO
becomes a loss marker of its own channel and is counted in ``PARITY_ERR``.

Register port
-------------

Accesses are four-phase on ``clk_reg``, one at a time:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and keeps them stable until it sees ``reg_ack``.
2. The block samples ``reg_req`` on a rising edge, performs the access in
   clk_core and raises ``reg_ack``. For a read ``reg_rdata`` is valid while
   ``reg_ack`` is 1. After a write it is undefined.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` on the edge after it samples ``reg_req`` low.
   The host raises the next request only after it sees ``reg_ack`` low.

::

   clk_reg edge   0    1    2    3    4    5    6    7    8
   reg_req       _/--------------------------\_______________
   reg_we/addr/  =X   stable                  X===============
   wdata
   reg_ack       ___________________/------------\___________
   reg_rdata     ===================X  valid     X===========

``reg_ack`` usually rises three to five ``clk_reg`` cycles after the edge that
samples ``reg_req``. It is later while the core is in reset or sweeping and
while a slice has no issue slot free, so the host must wait for it and assume
no fixed latency. Every access is acknowledged, including those to undefined
addresses.

Register map
~~~~~~~~~~~~

``reg_addr`` is a word address. Undefined addresses read 0 and ignore writes.
Undefined bits of a register read 0. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x0000-0x03FF
     - ``CHAN_CFG[c]``
     - [1:0] mode (0 off, 1 HDLC bit-stuffed, 2 HDLC octet-stuffed, 3 ATM),
       [2] crc32, [3] member, [10:4] bundle
     - RW
     - 0
   * - 0x0400-0x047F
     - ``BUNDLE_CFG[b]``
     - [1:0] format (0 MLPPP long, 1 MLPPP short, 2 MLFR), [2] enable
     - RW
     - 0
   * - 0x0800
     - ``CTRL``
     - [6:0] ``LOW_WATERMARK``, [14:8] ``MEMBER_QUOTA``
     - RW
     - 8, 96
   * - 0x0801
     - ``CTX_SWEEP``
     - [15:0] context sweep interval in units of 1,024 clk_core cycles, 0 for
       back to back
     - RW
     - 1024
   * - 0x0802
     - ``BUNDLE_SWEEP``
     - [15:0] bundle sweep interval, same units
     - RW
     - 1024
   * - 0x0803
     - ``STATUS``
     - [3:0] slice ready, [4] resequencer ready, [5] all ready
     - RO
     -
   * - 0x0804-0x0807
     - ``PAGES[s]``
     - [7:0] free pages of slice s, [15:8] member pages of slice s
     - RO
     -
   * - 0x0810-0x0823
     - counters
     - [31:0], see the counter table
     - RC
     - 0

``CHAN_CFG`` reads back as follows. In mode off every field reads as written.
In mode ATM crc32, member and bundle are ignored and read 0. In the HDLC modes
bundle reads 0 unless member is 1. A member uses CRC-16 whatever its crc32
field says, but the field reads back as written.

A write that changes a field the channel uses ends the frame in progress with
an error and restarts the channel. These fields are the mode, the member flag
in the HDLC modes, crc32 of an HDLC channel that is not a member, and the
bundle of a member. Any other write, including one of the current value,
leaves the frame running.

Format 3 of ``BUNDLE_CFG`` is reserved and must not be written. A write to
``BUNDLE_CFG[b]`` always clears the bundle's window and expected
number, even when the value is unchanged. The next fragment then sets the
expected number. Fragments held in the window when the write takes effect are
dropped and counted in ``ML_DROP_ERR``. The pages of complete ones are freed
at once, and those of open ones when their end events arrive.

``LOW_WATERMARK`` and ``MEMBER_QUOTA`` apply to every slice from the cycle
after the write. A new sweep interval takes effect within one unit of 1,024
cycles. With an interval of 0 a pass starts every 256 cycles, so passes run
back to back.

A ``STATUS`` slice bit is 1 when the slice has finished its reset sweep. The
bit of a slice that is not built reads 0, and all ready then covers the slices
that are built. ``PAGES[s]`` counts at most 128 free
pages, and at most 127 for slice 3 because page 511 is never used.

Counters
~~~~~~~~

Counters are 32 bits and wrap. A read returns the value and a write with any
data clears it. A read returns the count as of the clk_core cycle in which the
read is done, and an increment in that cycle shows in the next read. A clear
and an increment in the same cycle leave the increment. Increments of several
slices or lanes in one cycle all count.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Counts
   * - 0x0810-0x0813
     - ``LANE_LOST[i]``
     - lane words of lane i dropped because the FIFO was full, and words held
       in the FIFO when a line reset flushed it
   * - 0x0814
     - ``PARITY_ERR``
     - FIFO words with bad parity
   * - 0x0815
     - ``NO_SLICE``
     - words for a slice that is not built
   * - 0x0816
     - ``FRAMES_OK``
     - frames and fragments that ended without error at the slice
   * - 0x0817
     - ``FRAMES_ERR``
     - frames and fragments that ended with an error at the slice, whatever
       the cause (runts excepted)
   * - 0x0818
     - ``CRC_ERR``
     - HDLC frames with a bad FCS and AAL5 frames with a bad CRC-32
   * - 0x0819
     - ``ABORTS``
     - HDLC frames of at least one byte ended by an abort
   * - 0x081A
     - ``RUNTS``
     - HDLC frames of 1 to 3 bytes between two flags
   * - 0x081B
     - ``HEC_ERR``
     - cells discarded in SYNC for a bad HEC
   * - 0x081C
     - ``CELLS_IDLE``
     - idle, unassigned and OAM cells discarded in SYNC
   * - 0x081D
     - ``NO_PAGE``
     - lines dropped because the slice had no free page
   * - 0x081E
     - ``SWEEP_CLOSE``
     - pages closed by the context sweep
   * - 0x081F
     - ``ML_QUOTA``
     - fragments ended because the slice's member pages had reached the quota
   * - 0x0820
     - ``ML_LATE``
     - fragments dropped as late or duplicate
   * - 0x0821
     - ``ML_LOST``
     - expected numbers declared lost
   * - 0x0822
     - ``ML_WINDOW``
     - fragments dropped because they registered beyond the window while the
       expected fragment had started
   * - 0x0823
     - ``ML_DROP_ERR``
     - fragments dropped for an error, a disabled bundle or a bundle write

``FRAMES_ERR`` counts each errored frame once. The cause counters (``CRC_ERR``,
``ABORTS``, ``ML_QUOTA`` and so on) count in addition to it. A fragment that is
dropped by the resequencer for its own error counts at the slice and again in
``ML_DROP_ERR``.

NP link
-------

A beat is taken on a rising edge of ``clk_pkt`` where ``np_valid`` and
``np_ready`` are both 1. Once ``np_valid`` is 1 the beat and its fields stay
unchanged until taken. The only exception is a core reset, which drops
``np_valid`` at once. The NP may hold ``np_ready`` low at any time (see
Supported load for the cost).

A burst is one page, one to four beats of the same ``np_chan`` and
``np_bundle``. Bursts are never interleaved, but ``np_valid`` may be 0 between
two beats of one burst. A frame is carried in one or more bursts, and bursts of
other channels may come between them.

- ``np_sop`` is 1 on the first beat of a frame's first burst.
- ``np_eop`` is 1 on the last beat of the burst that ends the frame, and
  ``np_err`` gives the verdict on that beat. ``np_err`` is 0 on every other
  beat.
- ``np_bytes`` is 16 on every beat except the last beat of a frame, which
  carries 1 to 16 bytes. Data is left-aligned from ``[127:120]``, and bytes
  beyond ``np_bytes`` are don't-care.
- A frame end that finds its last page already closed is sent as an end-only
  burst: one beat with ``np_bytes`` = 0, ``np_eop`` = 1, ``np_err`` = verdict
  and ``np_sop`` = 0.
- A plain burst has ``np_bundle`` = 0 and ``np_chan`` = channel. A multilink
  fragment leaves whole, all its beats back to back in page order, with
  ``np_bundle`` = 1, ``np_chan`` = ``{3'b0, b}``, ``np_sop`` on its first beat
  and ``np_eop`` on its last. Errored fragments are never sent, so ``np_err``
  is always 0 with ``np_bundle`` = 1.

Bursts of one channel leave in order, and fragments of one bundle leave in
sequence order. The order between channels, between bundles, and between a
member channel's plain frames and its bundle's fragments is free.

A frame can end without ``np_eop`` after a core reset or when no page is free
at its end. The next frame of that channel then starts with ``np_sop``, and
the NP discards the unfinished frame. A sweep can also close a plain page
before the frame ends. That burst has no ``np_eop``, and the frame continues in
a later burst without ``np_sop``.

Channel modes
-------------

HDLC (modes 1 and 2)
~~~~~~~~~~~~~~~~~~~~

- Flags are 0x7E. In octet mode, 0x7D escapes the next byte (XOR 0x20), and
  0x7D followed by 0x7E is an abort. In bit mode, a 0 after five 1s is deleted,
  six 1s between 0s make a flag, and seven or more 1s are an abort.
- A frame is every byte between two flags after destuffing, FCS included, and
  all of it is delivered. Back-to-back flags are idle.
- A frame of 1 to 3 bytes is a runt. It is dropped, counted in ``RUNTS`` and
  nothing is delivered.
- In bit mode, a frame whose bit count is not a multiple of 8 ends in error
  and its whole bytes are delivered.
- The FCS is CRC-16 (reflected 0x8408, initial 0xFFFF, good residue 0xF0B8)
  or, with crc32, CRC-32 (reflected 0xEDB88320, initial 0xFFFFFFFF, good
  residue 0xDEBB20E3). A bad FCS ends the frame with ``np_err`` and counts in
  ``CRC_ERR``.
- An abort ends a frame of at least one byte with ``np_err`` and counts in
  ``ABORTS``. The channel then hunts for a flag. An abort straight after a
  flag is idle and counts nothing.
- A word may end one frame and carry bytes of the next. This is legal, and the
  slice takes such a word in two issue slots.

ATM (mode 3)
~~~~~~~~~~~~

- Cells are 53 bytes at any byte offset. The HEC is CRC-8 (x^8 + x^2 + x + 1,
  initial 0, MSB first) over header bytes 0 to 3, XOR 0x55.
- Delineation follows ITU-T I.432: HUNT byte by byte, one correct HEC to
  PRESYNC, DELTA = 6 consecutive correct HECs to SYNC, and in SYNC ALPHA = 7
  consecutive incorrect HECs back to HUNT. There is no header correction. The
  payload arrives descrambled.
- In SYNC, a cell with a bad HEC is discarded (``HEC_ERR``) and marks the
  current AAL5 frame errored. A cell with VPI = VCI = 0 or with PTI[2] = 1 is
  discarded (``CELLS_IDLE``). Leaving SYNC ends a frame in progress with an
  error.
- A channel carries one AAL5 connection. The payloads of its user cells make up
  the CPCS-PDU, and PTI[0] = 1 (byte 3 bit 1) marks the last cell. The whole
  CPCS-PDU is delivered (payload, pad and 8-byte trailer). ``np_err`` is set
  when its CRC-32 fails, counted in ``CRC_ERR``, or when the trailer length L
  fails 0 < L <= total - 8 and total - 8 - L < 48. The CRC-32 is MSB first with
  initial value all ones and complemented. This is the same as the HDLC CRC-32
  over bit-reversed bytes, with good residue 0xDEBB20E3.

Mode off
~~~~~~~~

A channel in mode off discards its words and counts nothing. Every channel is
off after a core reset.

Pages and bursts
~~~~~~~~~~~~~~~~

Lines of 16 bytes fill 64-byte pages. A page is allocated when the channel's
first line of that page completes, or at the frame end for a partial first
line. A plain page closes after four lines, at the frame end, or after every
line while its slice has fewer free pages than ``LOW_WATERMARK``. A closed page
is one burst.

A line that finds no free page is dropped and counted in ``NO_PAGE``. Its frame
is marked in error and its end delivers ``np_err``, as an end-only burst if a
page is free by then. If no page is free at the end either, the frame ends
without ``np_eop``.

A frame ended by ``lane_start``, a loss marker or a configuration change is
delivered as far as received and ends with ``np_eop`` and ``np_err``. It counts
in ``FRAMES_ERR``. A frame with no byte received is not a frame and counts
nothing.

Multilink
~~~~~~~~~

A channel with member = 1 and bundle b is a member of bundle b. The fragment
test, the header formats, the window of four, the loss, late and duplicate
rules and the bundle sweep are given in the specification, section
"Resequencer and multilink". They are checked at this interface through the
order and content of the ``np_bundle`` bursts and the ``ML_`` counters. Each
fragment is delivered whole between its flags (PPP or FR header, multilink
header, payload and FCS). A disabled bundle drops its fragments
(``ML_DROP_ERR``). A member's plain frames leave as plain bursts of the member
channel.

Context sweep
~~~~~~~~~~~~~

A timer starts a pass every ``CTX_SWEEP`` x 1,024 clk_core cycles. Each pass
visits every context of a slice in idle issue slots. A page that has seen no
new line since the previous pass is closed and counted in ``SWEEP_CLOSE``. A
plain page is sent as it stands, without ``np_eop``, and its frame goes on. A
member page ends its fragment with an error, so the fragment is dropped.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A ``CHAN_CFG`` write and words of that channel in the lane FIFO, the
       slice queue and every pipeline stage
     - The write enters the slice pipeline in an issue slot. Words issued
       before it are processed entirely under the old configuration, including
       their page closes and frame ends. Then the write ends the frame in
       progress if it changes the configuration. Words issued after it are
       processed under the new one, from a restarted protocol state. Which word
       of the stream is the first under the new configuration is free.
   * - A ``CHAN_CFG`` read and words of that channel in flight
     - The read returns the configuration as of its issue slot.
   * - A counter read in a cycle in which the counter counts
     - The read returns the value before the increment. The next read shows
       it. No increment is lost.
   * - A counter clear and an increment in one cycle
     - The counter holds the increment.
   * - Increments of one counter from several slices or lanes in one cycle
     - All are added.
   * - Two or more slices closing pages in one cycle
     - Every page is delivered. Their slot writes are queued per slice and
       arbitrated over the two slot macros. The order between the slices'
       bursts is free, and each channel keeps its own order.
   * - A bank write and a read of the same bank in one cycle
     - The write takes effect and the read is retried in a later cycle. The NP
       sees the same data, possibly a cycle later.
   * - A page freed and an allocation in the same cycle
     - The page is not handed out in that cycle. It can be allocated from two
       cycles after the free. No page is ever held twice.
   * - A ``BUNDLE_CFG`` write and fragments of that bundle in flight
     - Events that reach the resequencer before the write see the old window.
       The write clears the window and the expected number. Fragments held are
       dropped (``ML_DROP_ERR``). An end event of a dropped open fragment frees
       its pages, and later fragments start a new window.
   * - A pkt reset and a beat taken in the same cycle
     - A beat taken before the synchronized reset reaches the link counts as
       taken and is not sent again.
   * - Words of one channel on two lanes
     - Not supported. Their order is free and the frame usually fails its CRC.

Resets
------

Each reset pin is synchronized in its own clock domain by two flops. The logic
behind it leaves reset on the second rising edge after the pin rises (the third
when the pin rises close to an edge), so a transfer in the first two cycles
after the pin rises is not taken. No port accepts a transfer while the logic
behind it is in reset or sweeping.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_line_n``
     - Every lane FIFO is flushed, and the words it held are counted in
       ``LANE_LOST`` of its lane. Lane words are ignored and not counted while
       the line side is in reset. The framer then restarts its channels with
       ``lane_start``, which ends each frame in progress with an error.
   * - ``rst_core_n``
     - Everything in clk_core is reset: every counter and register, every
       page (all free) and every channel (off). The lane FIFOs are flushed from
       the read side and discard lane words while the core is in reset. The
       core to pkt FIFO is flushed: ``np_valid`` drops at once and a burst in
       progress is not finished. After the reset each slice writes its 256
       contexts (512 cycles) and the resequencer its 128 bundle words (256
       cycles). Until ``STATUS`` shows all ready, lane words wait in the FIFOs
       and those that find a FIFO full are dropped and counted, ``np_valid``
       stays low, and ``reg_ack`` is not given.
   * - ``rst_pkt_n``
     - The NP link side restarts and ``np_valid`` is low while it is in reset.
       Each beat is delivered exactly once. After the reset the link resumes
       at the first beat that the NP has not taken, which may be in the middle
       of a burst. Nothing is counted.
   * - ``rst_reg_n``
     - ``reg_ack`` drops and an access in progress is forgotten. An access
       already passed to clk_core completes there (a write takes effect) but
       is not acknowledged. A request still raised when the reset ends is taken
       as a new access.

In ``test_mode`` the synchronizers are bypassed and the reset pins act
directly, so that scan controls every reset.

Supported load
--------------

The block loses nothing while the traffic stays within the limits below. Beyond
them it counts what it drops.

.. list-table::
   :header-rows: 1

   * - Load
     - Limit
     - Counted when exceeded
   * - Words per slice
     - The slice burst bound: in every window of T clk_core cycles the lanes
       bring at most 2T/5 + 10 issue slots for one slice (a word is one slot,
       two when it ends an HDLC frame and carries bytes of the next, and a
       register access to a channel of the slice is one). The specification
       derives it and lists the framer orders that meet it.
     - ``LANE_LOST``. The channel named by the loss marker ends its frame with
       an error (``FRAMES_ERR``). Other channels fail their CRC (``CRC_ERR``)
       or HEC (``HEC_ERR``).
   * - Line rate at the NP link
     - Frames of 40 bytes and more at the full 39.8 Gb/s. At full rate
       ``np_ready`` may be low for at most 0.4 us at a time (1.6 us while
       pages are full), with time between pauses for the link to catch up.
     - ``NO_PAGE`` when a line finds no free page, or ``LANE_LOST`` when a
       slice stops taking words because its output queue (32 pages) is full.
   * - Three slices
     - 32.6 Gb/s, by the slice burst bound
     - as for words per slice
   * - Member pages
     - ``MEMBER_QUOTA`` per slice. A fragment holds one page per started 64
       bytes from its first line until the NP takes its last beat.
     - ``ML_QUOTA``, and the fragment is dropped (``ML_DROP_ERR``).
   * - Member links per bundle and their skew
     - At most four member links with fragments in flight. Fragment n must not
       complete its first 16 bytes before every fragment numbered n - 4 or
       lower has ended. With three or four links of one rate, equal fragments
       and round-robin sending, the links may differ in delay by less than the
       time of 16 bytes on one link (83 us on a T1). With two links one
       fragment time more is allowed.
     - ``ML_WINDOW`` for a fragment beyond the window, ``ML_LOST`` for an
       expected number given up, ``ML_LATE`` when it arrives after all.
   * - Sweep interval
     - ``CTX_SWEEP`` x 1,024 cycles longer than the time of 16 bytes on the
       slowest member channel. The reset value (1.23 ms) suits members of
       104 kb/s and more.
     - ``SWEEP_CLOSE`` and ``ML_DROP_ERR`` for the fragments ended. Plain
       channels slower than this lose nothing. Their pages are only sent in
       more bursts.
   * - Channels per lane
     - One lane per channel at a time
     - Nothing. The frames fail their CRC.

The lanes are never back-pressured, so every limit on words shows as a
``LANE_LOST`` count. Frames shorter than 40 bytes may exceed the NP link at
full rate. A 33-byte frame needs 103% of it.

Scan and test
-------------

In mode func ``scan_en`` and ``test_mode`` are 0. In mode shift both are 1 and
all four clocks run at 100 MHz in phase. The block has 32 scan chains from
``scan_in[k]`` to ``scan_out[k]`` whose lengths differ by at most one flop.
The clock gates are transparent while ``scan_en`` is 1.
