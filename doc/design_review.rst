Design review
=============

The plan was reviewed before any design work, and again once it had been
revised, by readers who had no part in it and had only the requirements, the
plan and the kit's macro and cell views. They worked concrete cases through it
and reported faults they could show. Every fault below was fixed in the plan or
the specification, or is stated there as a limit or an open item. The check
column gives the testbench or flow check that covers the row, and the run
column names its run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Check
     - Run
   * - 1
     - Words A and B of one channel issue in cycles 0 and 2. A allocates page
       20 in S4 and writes it back in cycle 5, but B has no source for S4
       fields at its own S4, writes back "no page", and page 20 leaks with the
       frame's first line.
     - high
     - A field made in S4 is taken at S3 from the older word in S5.
     - Back-to-back words of one channel across every line and page boundary.
       The page pool is full again after the run.
     -
   * - 2
     - A 64-byte octet-stuffed frame fills line 3 and the page closes. The next
       word brings the FCS and the flag with no data left to carry ``np_eop``
       or the verdict. Below the low watermark one frame in sixteen is hit.
     - high
     - Every byte between flags is delivered, FCS included, and the whole AAL5
       CPCS-PDU. A frame end that finds its last page closed sends an end-only
       burst.
     - Frames ending exactly at a line and at a page boundary, with and
       without the low watermark. ``np_eop``, ``np_err`` and end-only bursts.
     -
   * - 3
     - All slices issue in even cycles, so their S4 stages fall together and
       two or more slot writes land on one slot macro in one cycle. One S4 can
       also need two writes (a link and an end).
     - high
     - A slot-write queue per slice and one arbiter over both slot macros that
       also serves the reader and the resequencer. A page is handed on only
       after its slot is written.
     - All four slices closing pages in one cycle. A fragment whose next page
       both opens and ends.
     -
   * - 4
     - At the closing flag of a three-page fragment the slice knew only its
       last page, while the window is keyed by the head page, and the state
       word had no room for the head.
     - high
     - Members use CRC-16 and keep the head page in residue bits 31:16. The
       end event carries head and last page.
     - Fragments of one, two and several pages on bit- and octet-stuffed
       members, checking the released order.
     -
   * - 5
     - An eight-link bundle sends fragments n to n+7 together. n+4 registers
       while n to n+3 are open, so they were declared lost and their pages
       freed while the slices still wrote into them.
     - high
     - At most four member links per bundle. A newcomer beyond the window is
       dropped unless the expected fragment never started. Pages of an open
       fragment are freed only at its end event.
     - A large fragment on one link and small ones on another, beyond the
       window. Counters, and no page freed twice. Also the Murphi message
       model.
     -
   * - 6
     - With steering by ``chan[9:8]`` and channel c on lane c mod 4 in number
       order, all four lanes carried slice 0's channels for 64 line cycles, a
       backlog of 168 words against 132 of buffering.
     - high
     - Steering by ``chan[1:0]``, contexts indexed by ``chan[9:2]``. The
       specification states the burst bound (corrected in the second review,
       case 4).
     - The workload in both channel orders reaches a ``line_gbps`` figure of
       39.8 with no word lost.
     -
   * - 7
     - 32 eight-link bundles with 256-byte fragments in one slice need about
       640 pages against 128. Closing member pages after every line below the
       watermark made it four times worse, and plain channels lost data too.
     - high
     - The watermark rule does not apply to member pages. Fragments hold at
       most 96 pages per slice, and a fragment that cannot get a page ends in
       error and is freed.
     - Member load past the quota while plain channels run. The plain channels
       lose nothing and ``ML_QUOTA`` counts.
     -
   * - 8
     - Fragment 100 is lost on the wire, 101 to 103 complete and wait, and the
       bundle goes idle, so 72 pages are held for good. A member link that
       stops mid-fragment also kept its page.
     - high
     - A bundle sweep declares the expected number lost when complete
       fragments wait and the bundle was idle for a whole sweep. The context
       sweep ends an idle member page as an errored fragment.
     - A lost fragment followed by silence. The waiting fragments are released
       and the pool refills.
     -
   * - 9
     - With ``np_ready`` low, up to seven beats sit between the crossing and
       the NP, and their pages were freed on crossing. After ``rst_pkt_n`` the
       reader resent a page that had gone to another channel.
     - high
     - A page is freed only when the NP takes its last beat, and the reader
       keeps up to eight sent pages (refined in the second review, case 3).
     - ``rst_pkt_n`` alone with ``np_ready`` held low and in mid-burst,
       followed by an access in the first cycle after the reset.
     -
   * - 10
     - With the eight banks also on the west edges, the band between the macro
       rows was 42 um tall and the slices' cells would sit at over 70% density
       there, with the east half at 12%. The context macros were to face their
       pins south, which an unrotated macro cannot do.
     - high
     - The banks move to the east half next to the slot and bundle macros. The
       context macros face east or west with their read outputs toward the
       middle band.
     - Density map of the placed design and the floorplan check in CI.
     -
   * - 11
     - After an overflow the lost flag rode on the lane's next word, which may
       belong to another channel. A good frame was aborted and the channel
       that lost a word went unflagged.
     - medium
     - A loss marker names the first channel that lost a word. After a line
       reset the framer restarts every channel with ``lane_start``.
     - An overflow in mid-frame on a lane carrying several channels. The named
       channel ends with ``np_err`` and ``LANE_LOST`` counts the words.
     -
   * - 12
     - A register write moving a channel to another bundle mid-fragment left
       the fragment open under the old bundle.
     - medium
     - Any change of mode, CRC select, member flag or bundle ends the frame in
       progress with an error.
     - Reconfiguring writes while each pipeline stage holds a word of that
       channel.
     -

The first review stopped before the S3 loop, hold at the fast corner and the IR
drop. The specification now gives the S3 and S1 budgets. Hold and IR drop are
shown by the first full pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Check
     - Run
   * - 1
     - Sweeps in idle issue slots ran every few hundred cycles, while a T1 or
       E1 member needs about 80 us for a 16-byte line. Every page of a live
       slow member was closed and its fragment ended in error, and the bundle
       sweep gave up a fragment that had started.
     - high
     - Timer-started sweeps (``CTX_SWEEP``, ``BUNDLE_SWEEP``, 1.23 ms at
       reset), and the bundle sweep skips a started expected fragment.
     - A bundle of T1-rate members beside busy channels delivers every
       fragment. A member that stops mid-fragment is swept.
     -
   * - 2
     - Below the watermark each page holds one line. When all channels complete
       a line in one round, 1,024 lines arrive in about 700 cycles while the
       reader takes 350, and the pool of 511 pages runs out.
     - high
     - Partly fixed. A line without a page is counted in ``NO_PAGE`` and its
       frame ends with ``np_err``. Page packing is still open.
     - All channels completing lines in one round. ``NO_PAGE`` counts, and
       every frame that lost a line ends with ``np_err``.
     -
   * - 3
     - After ``rst_pkt_n`` the reader resent its pages from the oldest, so
       beats the NP had already taken came twice.
     - high
     - Beats taken are recorded in registers that ``rst_pkt_n`` does not
       clear, and the link resumes at the first beat the NP has not taken.
     - ``rst_pkt_n`` alone in mid-burst with ``np_ready`` toggling. Every beat
       arrives exactly once.
     -
   * - 4
     - The plan's bound (0.5T + 132 words per slice) allows lanes 0 and 1 to
       carry only slice 0's channels for 400 cycles (292 words), and both lanes
       overflow. Head-of-line blocking breaks it at any burst size.
     - high
     - The specification derives a bound of 2T/5 + 10 issue slots per slice
       from one lane FIFO, the slice queue, round-robin and head-of-line
       blocking, and lists the framer orders that meet it.
     - The workload checks its own traffic against the bound. A run with two
       lanes on one slice counts ``LANE_LOST``.
     -
   * - 5
     - The requirements give every HDLC channel CRC-16 or CRC-32, but a member
       keeps its head page in residue bits 31:16 and so cannot use CRC-32.
     - medium
     - None yet. Open deviation.
     - A member configured with crc32 = 1 is checked with CRC-16.
     -

Specification work
------------------

Recomputing the plan's budgets while writing the specification found these.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 28 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Check
     - Run
   * - 1
     - The plan counts one issue slot per word (73% of four slices, 98% of
       three), but a word that ends a frame and carries the next takes two.
       Three slices with 40-byte octet-stuffed frames need 1.61 slots per
       cycle against 1.5. On four slices, identical 40-byte frames started
       together on 256 channels per lane give each slice 512 slots in 700
       cycles, and the lanes overflow.
     - medium
     - The burst bound counts slots. Three slices are guaranteed 32.6 Gb/s.
       Workloads stagger frame lengths or start times.
     - Workload with frame lengths from 40 bytes up at full rate, no word
       lost.
     -
   * - 2
     - If the reader reads a burst's slot before its lines, every burst costs
       a beat time more, and 40-byte frames at full rate need 486 M beat times
       per second against 425 M.
     - medium
     - The slot of the next burst is read while the current burst's lines are
       read, so bursts follow back to back.
     - 40-byte and 48-byte frames (the latter with end-only bursts) at full
       rate, with no ``NO_PAGE`` or ``LANE_LOST``.
     -
   * - 3
     - The window of four leaves almost no room for skew. Four T1 members with
       256-byte fragments and link 0 delayed by 100 us: fragments n+5 to n+7
       register while n is open and are dropped (``ML_WINDOW``), and most of
       the bundle's traffic is then lost.
     - high
     - None in the design. The specification states the limit (a delay
       difference under 16 bytes' time with three or four links). A wider
       window needs more than the 64-bit bundle word. Open item.
     - A four-member bundle with skew just inside and just outside the limit,
       checking the order and the ``ML_`` counters.
     -
   * - 4
     - 128 bundles of four T1 members spread over the slices put 128 member
       channels in each slice, each holding a page while its fragment arrives,
       against a quota of 96.
     - medium
     - None in the design. The specification states the member load that the
       quota carries. Open item.
     - The quota check of the first review, finding 7.
     -
   * - 5
     - At the reset value of ``CTX_SWEEP`` (1.23 ms) a 64 kb/s member needs
       2 ms per line, so every member page is swept and every fragment is
       dropped.
     - low
     - ``CTX_SWEEP`` must exceed the 16-byte time of the slowest member (2048
       for 64 kb/s), stated in the interface.
     - A 64 kb/s member with the reset value (fragments dropped,
       ``SWEEP_CLOSE``) and with ``CTX_SWEEP`` = 2048 (delivered).
     -
   * - 6
     - The plan's core of about 250 x 210 um gives 49% utilization with
       50,000 cells, not 53%.
     - low
     - Core of 243.0 x 202.5 um, resized after the first synthesis.
     - Floorplan check in CI (utilization).
     -
   * - 7
     - Four context macros (66.9 um) in the first 70 um of an edge leave 3 um
       for two pin channels.
     - low
     - The edge group takes 72 um with two 2.5 um channels.
     - Floorplan check in CI (legal macro placement).
     -
