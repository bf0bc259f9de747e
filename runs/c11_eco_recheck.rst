Recheck of the ECO's wiring with its neighbours kept regular (run C11)
======================================================================

Run C11 takes run C9's chain (C7's routed database of commit bcd4ba7, the ECO
of commit c216b21) and adds the recheck stage of commit 66ac941
(``flow/eco_recheck.tcl``) between the ECO and the finishing stage. It was
built in a checkout and build folder of its own, whose stages up to the ECO
were copies of C9's with their input hashes; ``make views`` found them up to
date and ran the recheck, final and views stages only.

The problem
-----------

C8's and C9's whole sign-off runs found 8 routing markers at 3 places, each
between a net that the ECO routed again and a net that its route session held
as special wiring::

    Corner_Spacing/M4   clknet_3_5__leaf_g_slice[0].u_slice.s4_clk and net439 at 244.057 166.932 um
    Lef58EolKeepOut/M3  _04128_ and net6478 at 13.257 124.090 um (3 markers)
    Lef58SpacingEndOfLine/M3  _04128_ and net6478 at 13.257 124.090 um
    Lef58EolKeepOut/M4  net6450 and u_page_store.g_bank[5].u_bank.rdata[20] at 190.616 134.556 um (3 markers)

The leaf net, ``net6478`` (behind the ECO's ``hold6478``) and ``net6450``
(behind the ECO's ``wire6450``) are the ECO's; the other three were held. Run
C10 had routed both nets of such a marker again in the same kind of session,
which moved the marker along ``net439`` to the next held net.

Trials on C9's ECO result
-------------------------

- ``drt::check_drc`` over the whole die at 8 threads was killed for memory
  after 5.5 minutes, at 45.8 GB. A check has to go by boxes.
- Its time follows the box's area: 10 s for a 20 um square, 25 to 40 s for
  40 um and 66 s for 60 um at 8 threads, after about 15 s at the first call.
- The three ECO nets were routed again in a session of ``flow/eco_route.tcl``
  to which the three held nets were also given, with their wiring and guides
  left in place, so that they stayed regular while every other net was held.
  The router had 14 markers after its first pass and none after the second.
  Boxes of 16 um round the three places then held no marker on any of the six
  nets. The same boxes found markers on other nets (for example ``_65452_``
  and ``net1492``, end of line on M3 at 189.558 131.659 um) on the unchanged
  ECO result as well, where the sign-off routing check finds none: the box
  check reports markers that the whole layout does not have.

The stage
---------

``flow/eco_recheck.tcl`` finds the nets that the ECO routed again or created
by comparing each net's wiring fingerprint with the routed database's (250
nets), and checks every 20 um tile that their shapes reach, each with a 1.5 um
halo beyond its core, in two sessions of 4 threads; a marker counts only in the
tile whose core holds its centre and only if it names one of those nets. A
marker between two or more nets sends the ECO's net to a new route session in
which the marker's other nets stay regular with their wiring; the tiles of all
of them are then checked again. A marker on one net alone is listed and left:
it lies within wiring that the route session judged in full, and the box check
gives such markers on untouched nets that the detailed route and the sign-off
routing check passed.

The stage took 866 s::

    250 nets routed again or new since the routed database
    check 1: 57 tiles of 20 um, 496 s; markers on nets routed since the routed database: 8 between nets, 17 on one net
    route 1: 3 nets routed again beside 3 kept regular, 0 markers in its own check
    check 2: 12 tiles of 20 um, 130 s; markers on nets routed since the routed database: 0 between nets, 0 on one net

Check 1 found exactly the sign-off routing check's 8 markers, so the check
fails on a bad input: C9's ECO result. The 17 one-net markers stand on
``net6452``, ``bank_data[248]``, ``net6510`` and ``net6562``. A trial that
also routed these four nets again found the same 17 markers at the same
places afterwards, and C9's sign-off routing check reported none of them.
C11's stage report lists none of them, since it kept only the last check's;
commit b7f0cb3 keeps every one-net marker until a later check covers its net
again. That stage, run again on C11's ECO result at 8 threads, listed the 17
markers and wrote a database whose DEF is byte for byte C11's.

Final stage and views
---------------------

The finishing stage took 647 s and the views 597 s. The flow's final report
repeats C9's slack to the tenth of a picosecond: setup +19.3, +331.0 and
+483.0 ps and hold +15.6, +11.4 and +3.1 ps at SS, TT and FF.

Whole sign-off run
------------------

The first whole run, with the pending list of commit 66ac941, passed every
group that it finished, routing included with all its items, but failed
routing on the row rla:routing, which sign-off had read at its start::

    FAIL  routing      5 of 6 items passed, 2931 s
            fail pending/*: nothing fails under the pending row rla:routing: remove the row

It was stopped before its RTL comparison ended. The row went in commit
b7f0cb3, and the second whole run, in the same checkout moved to that commit
and on the same build folder, took 3,044 s::

    signoff run signoff/rla.toml -j 8 --record --out build/signoff/whole_c11
    SIGNOFF PASS rla: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Checks of the second whole run on C11
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - pass: 0 opens among 114,620 signal nets, 0 shorts, 0 rule
       violations, 0 nets above M7 (C9: 8 markers at 3 places)
   * - slack
     - pass: setup +19.3, +331.0 and +483.0 ps in func at SS, TT and FF,
       +4,311.6 ps in shift at SS; hold +12.4, +10.7 and +3.1 ps at SS, TT
       and FF in func, the same in shift (C9: +11.5 ps at SS)
   * - clocks
     - pass: clock-pin slew at most 45.9 ps at TT
   * - electrical
     - pass: worst slew 297.1 ps against 320 ps, capacitance 17.8 fF
       against 23.04 fF at SS
   * - rtl
     - pass: 17,504 of 17,514 registers' next states proved equal to the
       RTL, the other 10 with no difference in 64 random runs of 20,000
       cycles; every output, clock, reset and macro input proved
   * - power, ir
     - pass: 120.9 mW at TT on the workload, 96.5 mW of it in the SRAM
       macros; IR drop 1.40% on VDD and 1.50% on VSS
   * - lock, design, bench, coverage, mutants, size, structure, placement,
       grid, macros, crossings, equiv, lvs, drc, gatesim, parasitics,
       corners, sdc, constrained, exceptions, goals
     - pass

Its 14 recorded figures in ``runs/signoff.csv`` equal C9's at the precision
written there. Beside the hold at SS and the router's 0 markers, the only
figures of its report that differ from C9's are those of the six nets'
wiring: 0.5 um less wire and 2 vias fewer, clock arrivals and power that
differ by less than a millionth, and 4 fewer of the deck's stock markers,
which sign-off does not judge.

Own checks
----------

``make own-checks`` and ``make own-checks-selftest`` in C11's checkout, at
commit 66ac941, on the final database and views: scan shift (32 chains of
546 to 547 flops), four-state run, clocks (latest clk_core register 321.9 ps,
skew 69.0 ps, clk_pkt 4.9 ps from clk_core, SRAM lead at least 30.8 ps),
hold buffers (3,079, 1.94%), SLVT share (22.7%) and hold at TT (func
+11.4 ps, shift +16.1 ps) pass; port timing fails on 392 port sides, every
line as on C9. Every check fails on its bad input. The clock table, the
interface slacks of ``scripts/port_slacks.py`` and the port-timing lines
equal C9's.

The port-timing miss is the tool's: ``write_timing_model`` leaves
``set_timing_derate`` out on purpose, and OpenROAD issue 4359, which asks
for an option to keep it, is open. The row ``port_timing`` stays in
``signoff/pending``.

C11 is the first run whose whole sign-off run ends in SIGNOFF PASS. It did
not start from a clean checkout: its stages up to the ECO are C7's and C9's.
