Design review
=============

The plan was reviewed before any design work, and again once it had been
revised, by readers who had no part in it and had only the requirements, the
plan and the kit's macro and cell views. They worked concrete cases through it
and reported faults they could show. Every fault below was fixed in the plan or
the specification, or is stated there as a limit or an open item. The last
column names what covers the row: a testbench run (``make sim TEST=NAME``,
which passes ``+test=NAME``), the Murphi models (``make model``) or flow run
P1 with the floorplan check.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Words A and B of one channel issue in cycles 0 and 2. A allocates page
       20 in S4 and writes it back in cycle 5, but B has no source for S4
       fields at its own S4, writes back "no page", and page 20 leaks with the
       frame's first line.
     - high
     - A field made in S4 is taken at S3 from the older pass in S5.
     - ``+test=boundaries`` (one channel per lane at full rate, pool checked
       full after every run)
   * - 2
     - A 64-byte octet-stuffed frame fills line 3 and the page closes. The next
       word brings the FCS and the flag with no data left to carry ``np_eop``
       or the verdict. Below the low watermark one frame in sixteen is hit.
     - high
     - Every byte between flags is delivered, FCS included, and the whole AAL5
       CPCS-PDU. A frame end that finds its last page closed sends an end-only
       burst.
     - ``+test=boundaries`` (fails without end-only bursts, with and without
       the low watermark)
   * - 3
     - All slices issue in even cycles, so their S4 stages fall together and
       two or more slot writes land on one slot macro in one cycle. One S4 can
       also need two writes (a link and an end).
     - high
     - A slot-write queue per slice and one arbiter over both slot macros that
       also serves the reader and the resequencer. A page is handed on only
       after its slot is written.
     - ``+test=boundaries`` (four slices close pages together),
       ``+test=multilink``
   * - 4
     - At the closing flag of a three-page fragment the slice knew only its
       last page, while the window is keyed by the head page, and the state
       word had no room for the head.
     - high
     - Members use CRC-16 and keep the head page in residue bits 31:25. The
       end event carries head and last page.
     - ``+test=multilink`` (fragments of one to several pages, bit and octet
       members)
   * - 5
     - An eight-link bundle sends fragments n to n+7 together. n+4 registers
       while n to n+3 are open, so they were declared lost and their pages
       freed while the slices still wrote into them.
     - high
     - At most four member links per bundle. A newcomer beyond the window is
       dropped unless the expected fragment never started. Pages of an open
       fragment are freed only at its end event.
     - ``+test=window``, ``make model`` (CE4)
   * - 6
     - With steering by ``chan[9:8]`` and channel c on lane c mod 4 in number
       order, all four lanes carried slice 0's channels for 64 line cycles, a
       backlog of 168 words against 132 of buffering.
     - high
     - Steering by ``chan[1:0]``, contexts indexed by ``chan[9:2]``. The
       specification states the burst bound (corrected in the second review,
       case 4).
     - ``+test=workload`` (both channel orders, ``FIGURE line_gbps`` 39.81,
       no word lost)
   * - 7
     - 32 eight-link bundles with 256-byte fragments in one slice need about
       640 pages against 128. Closing member pages after every line below the
       watermark made it four times worse, and plain channels lost data too.
     - high
     - The watermark rule does not apply to member pages. Fragments hold at
       most 96 pages per slice, and a fragment that cannot get a page ends in
       error and is freed.
     - ``+test=quota``, ``+test=pool``
   * - 8
     - Fragment 100 is lost on the wire, 101 to 103 complete and wait, and the
       bundle goes idle, so 72 pages are held for good. A member link that
       stops mid-fragment also kept its page.
     - high
     - A bundle sweep declares the expected number lost when complete
       fragments wait and the bundle was idle for a whole sweep. The context
       sweep ends an idle member page as an errored fragment.
     - ``+test=window``, ``make model`` (CE3)
   * - 9
     - With ``np_ready`` low, up to seven beats sit between the crossing and
       the NP, and their pages were freed on crossing. After ``rst_pkt_n`` the
       reader resent a page that had gone to another channel.
     - high
     - A page is freed only when the NP takes its last beat. The four-entry
       beat buffer keeps each beat until it is taken (see second review,
       case 3).
     - ``+test=resets`` (pkt reset with ``np_ready`` low and mid-burst, then
       an access)
   * - 10
     - With the eight banks also on the west edges, the band between the macro
       rows was 42 um tall and the slices' cells would sit at over 70% density
       there, with the east half at 12%. The context macros were to face their
       pins south, which an unrotated macro cannot do.
     - high
     - The banks move to the east half next to the slot and bundle macros. The
       context macros face east with their read outputs toward the middle
       band.
     - Run P1 (placement), floorplan check in CI
   * - 11
     - After an overflow the lost flag rode on the lane's next word, which may
       belong to another channel. A good frame was aborted and the channel
       that lost a word went unflagged.
     - medium
     - A loss marker names the first channel that lost a word. After a line
       reset the framer restarts every channel with ``lane_start``.
     - ``+test=overflow``
   * - 12
     - A register write moving a channel to another bundle mid-fragment left
       the fragment open under the old bundle.
     - medium
     - Any change of mode, CRC select, member flag or bundle ends the frame in
       progress with an error.
     - ``+test=reprovision``

The first review stopped before the S3 loop, hold at the fast corner and the IR
drop. The specification gives the S3 and S1 budgets, and run P1 met setup at
SS after placement. Hold and IR drop are shown by the first full pass.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Sweeps in idle issue slots ran every few hundred cycles, while a T1 or
       E1 member needs about 80 us for a 16-byte line. Every page of a live
       slow member was closed and its fragment ended in error, and the bundle
       sweep gave up a fragment that had started.
     - high
     - Timer-started sweeps (``CTX_SWEEP``, ``BUNDLE_SWEEP``, 1.23 ms at
       reset), and the bundle sweep skips a started expected fragment.
     - ``+test=window`` (member stalled for several bundle sweeps),
       ``make model`` (CE5)
   * - 2
     - Below the watermark each page holds one line. When all channels complete
       a line in one round, 1,024 lines arrive in about 700 cycles while the
       reader takes 350, and the pool of 511 pages runs out.
     - high
     - Partly fixed. A line without a page is counted in ``NO_PAGE`` and its
       frame ends with ``np_err``. Page packing is still open.
     - ``+test=pool`` (pools run dry, ``NO_PAGE`` counts),
       ``+test=boundaries`` (low watermark)
   * - 3
     - After ``rst_pkt_n`` the reader resent its pages from the oldest, so
       beats the NP had already taken came twice.
     - high
     - The commit pointer of beats taken is not cleared by ``rst_pkt_n``, and
       the link resumes at the first beat the NP has not taken.
     - ``+test=resets`` (every beat arrives exactly once)
   * - 4
     - The plan's bound (0.5T + 132 words per slice) allows lanes 0 and 1 to
       carry only slice 0's channels for 400 cycles (292 words), and both lanes
       overflow. Head-of-line blocking breaks it at any burst size.
     - high
     - The specification derives a bound of 2T/5 + 10 issue slots per slice
       from one lane FIFO, the slice queue, round-robin and head-of-line
       blocking, and lists the framer orders that meet it.
     - ``+test=workload`` (traffic within the bound, no word lost),
       ``+test=overflow`` (loss counted)
   * - 5
     - The requirements give every HDLC channel CRC-16 or CRC-32, but a member
       keeps its head page in residue bits 31:25 and so cannot use CRC-32.
     - medium
     - Fixed by a later change, reviewed in the third review. A member keeps
       the full residue and honours crc32. Its lead-zero flag moved to bit 7
       of the line context, its other frame flags to a page record in the
       slice and line state code 7, and its head page to the reorder slot of
       the open page, where the page store finds it for the fragment end.
     - ``+test=multilink`` (MLPPP bundles with long and short numbers and an
       MLFR bundle of CRC-32 members, and a bundle mixing CRC-16 and CRC-32
       members, each with one fragment that has a bad FCS)

Specification work
------------------

Recomputing the plan's budgets while writing the specification found these.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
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
     - ``+test=workload``, ``+test=hdlc`` (idle flags at full lane rate)
   * - 2
     - If the reader reads a burst's slot before its lines, every burst costs
       a beat time more, and 40-byte frames at full rate need 486 M beat times
       per second against 425 M.
     - medium
     - The slot of the next burst is read while the current burst's lines are
       read, so bursts follow back to back.
     - ``+test=workload`` (frames from 40 bytes at full rate)
   * - 3
     - The window of four leaves almost no room for skew. Four T1 members with
       256-byte fragments and link 0 delayed by 100 us: fragments n+5 to n+7
       register while n is open and are dropped (``ML_WINDOW``), and most of
       the bundle's traffic is then lost.
     - high
     - None in the design. The specification states the limit (a delay
       difference under 16 bytes' time with three or four links). A wider
       window needs more than the 64-bit bundle word. Open item.
     - ``+test=window`` (fragments past the window)
   * - 4
     - 128 bundles of four T1 members spread over the slices put 128 member
       channels in each slice, each holding a page while its fragment arrives,
       against a quota of 96.
     - medium
     - None in the design. The specification states the member load that the
       quota carries. Open item.
     - ``+test=quota``
   * - 5
     - At the reset value of ``CTX_SWEEP`` (1.23 ms) a 64 kb/s member needs
       2 ms per line, so every member page is swept and every fragment is
       dropped.
     - low
     - ``CTX_SWEEP`` must exceed the 16-byte time of the slowest member (2048
       for 64 kb/s), stated in the interface.
     - ``+test=window`` (a stopped member is swept, a stalled one within the
       interval is kept)
   * - 6
     - The plan's core of about 250 x 210 um gives 49% utilization with
       50,000 cells, not 53%.
     - low
     - The floorplan sizes the core from the synthesized netlist: 279.558 x
       232.200 um for 94,105 cells.
     - Run P1 (53.35% at floorplan, 53.88% placed), floorplan check in CI
   * - 7
     - Four context macros (66.9 um) in the first 70 um of an edge leave 3 um
       for two pin channels.
     - low
     - Three columns (line, two state macros stacked, line) with 8 um channels
       end 66.2 um from the core edge.
     - Run P1 (macros legal), floorplan check in CI

Model checking
--------------

The Murphi models found three faults in the plan's multilink rules as written.
The other counterexamples (see the specification, section Model checking)
reproduced faults that the reviews had already found (CE3, CE4 and CE5), or
came from readings that the plan already rules out: CE2 frees an open
fragment, and CE7 and CE8 break the forwarding rule of a slice.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CE1
     - A ``BUNDLE_CFG`` write clears the window while fragment n is open and
       n+1 complete. The end of n frees its chain, but n+1's page is never
       freed and the pool never refills.
     - high
     - The write frees the chains of complete fragments at once, and open
       ones at their end events.
     - ``make model``, ``+test=multilink`` (bundle write with open and
       complete fragments)
   * - CE6
     - An expected fragment stays open while a bundle with 12-bit numbers
       sends a whole sequence space. Later fragments fall into the window
       again and are released out of order.
     - medium
     - None in the design. The specification states the limit (fewer than
       4,092 fragments in two ``CTX_SWEEP`` intervals).
     - ``make model``, ``+test=window`` (a number 2,049 ahead counts late).
       The whole-space case is not tested
   * - CE9
     - The bundle's valid and activity flops, which sit beside the state word
       and are not covered by its forwarding, are read at issue and miss the
       write of the event ahead, so the event after a first registration sees
       no E.
     - high
     - The flops are read at R1, after the event ahead has written them.
     - ``make model``, ``+test=boundaries`` (registration and end of one
       bundle back to back)

Third review
------------

The change that gives multilink members CRC-32 moved a member's frame flags
out of residue bits 31:21, so it was reviewed like the plan, by a reader who
had only the requirements and the changed sections of the specification. Most
findings were gaps in that text, where the design already did the right thing
and the specification now says so. The severity below is given as it stands
once the design was checked.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A sweep closes a member's idle page mid-fragment, or a fragment is
       refused a page, and the next word completes a line. The changed text
       gave the line state only "none" and code 7, so the rest of the fragment
       seemed to leave as a new frame without ``np_err``.
     - low
     - No fault in the design. Line state codes 5 and 6 discard the rest of a
       frame whose error is still due or already delivered. The specification
       now lists every line state code.
     - ``+test=quota`` (the rest of a refused fragment is discarded),
       ``+test=pool``. A member that resumes after the sweep has ended its
       fragment is not tested.
   * - 2
     - A fragment of 60 bytes and a 4-byte FCS fills its first page, and the
       next word holds only the closing flag. Read as written, the end found
       its page closed and sent an end-only burst without ``bundle_tag``, so
       the end missed its head page and the bundle stopped.
     - low
     - No fault in the design. The end closes the full page that waits for
       its link as the fragment's last page and sends no end-only burst. The
       specification now says so.
     - ``+test=workload`` (fragments of 62 to 64 bytes before a 2-byte FCS
       end on the page boundary or just past it)
   * - 3
     - A write of ``CHAN_CFG`` that clears the member flag lands while a
       fragment has page 41 open. Closed under the new configuration, page 41
       would go to the plain queue and no end would reach the bundle, which
       would then stop.
     - low
     - No fault in the design. The pass closes the frame with the mode,
       member flag and bundle it started with and writes the context back in
       the new configuration. The specification now says so.
     - ``+test=reprovision`` (a member moved to another bundle and to a plain
       channel mid-fragment, pool and member count checked after the run)
   * - 4
     - The text did not say at which stage a register write changes the
       configuration. Applied at write-back, a younger word of the channel
       would write the old crc32 back over the new one.
     - low
     - No fault in the design. The write takes effect in S1 and is forwarded
       from S3 like the other S1 fields. The specification now says so.
     - ``+test=reprovision``
   * - 5
     - Bundle 5 has a CRC-32 member and a CRC-16 member. A fragment burst
       carries the bundle but not the member, so the NP cannot tell whether a
       fragment ends in 2 or 4 FCS bytes.
     - medium
     - Stated as a limit in the interface: all members of a bundle should
       have the same crc32. A mixed bundle is checked and delivered as usual.
       Marking the FCS length in the spare bits of ``np_chan`` would change
       the NP link and is left open.
     - Not tested
   * - 6
     - The specification said that a full member page waiting for its link
       counts as idle, so a sweep would end a long fragment on a slow link
       between two of its lines.
     - low
     - No fault in the design. The line that fills a page clears its sweep
       mark, so the page is closed only after a whole interval without a line,
       like any other. The specification now says so.
     - ``+test=window`` (a stalled member kept, a stopped one swept). A full
       page that waits for its link when the sweep comes is not tested.
   * - 7
     - A ``BUNDLE_CFG`` write that changes the format takes effect while a
       registration parsed under the old format still waits in a slice's
       event queue, which the head page reads make slower to drain. The
       registration then sets E in the new sequence space, and later
       fragments count as late or lost.
     - low
     - Stated as a limit in the interface: such a registration counts as a
       fragment after the write, so a format change is made with the bundle
       disabled and its traffic stopped.
     - ``+test=multilink`` (bundle write with open and complete fragments). A
       format change with a registration in flight is not tested.
   * - 8
     - The member-page count rises with ``alloc_member`` and falls by the
       slot's ``bundle_tag``. Had the page of the registering pass, or the
       pages of rows 2 and 3, left with ``bundle_tag`` = 0, the count would
       leak and lower the quota for good.
     - low
     - No fault in the design. The page of the registering pass is a member
       page, and rows 2 and 3 give no member page a plain slot. The
       specification now says which pages are member pages.
     - ``+test=multilink``, ``+test=quota``, ``+test=reprovision`` (no member
       page left after each run)
   * - 9
     - The fragment test did not say whether the FCS counts towards the header
       length. A 9-byte frame of an MLPPP short header and a 4-byte FCS
       registers with a number taken from its FCS.
     - low
     - Stated in the interface: the length counts the whole frame with its
       FCS, as it did with CRC-16 only. A fragment that follows MLPPP or MLFR
       carries payload after its header.
     - Not tested
   * - 10
     - The page record is read in S3 at the channel's page field even when no
       page is open, from flops that have no reset, so a four-state
       simulation could see X. The read path was missing from the timing
       budgets.
     - low
     - Every read is gated with an open page, and a page opens only after S4
       has written its record. The specification gives the path, about 700
       ps of 1,176 (estimate).
     - ``make xprop`` passes. The path is not timed, because no synthesis has
       run since the change.
