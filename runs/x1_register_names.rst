Synthesis with register names (run X1)
======================================

Runs S1 and S2 failed the RTL comparison because synthesis numbered the flops
(``cellN``), so that over a thousand RTL registers found no partner. Run X1
tried the cure that the sign-off help names, on a scratch copy of
``flow/synth.tcl`` of commit fca455a with two lines ahead of ``dfflibmap``::

    splitnets
    yosys rename -wire {t:$_*DFF*}

The netlist was linked into a database with OpenROAD (no placement), and the
RTL comparison alone was run on it with a scratch configuration equal to
``signoff/rla.toml`` but for ``files.synth`` and ``files.odb``::

    signoff run SCRATCH/rla.toml -j 2 --only rtl --out SCRATCH/rtl_out

Results
-------

- Every flop keeps its register's name with the flop type appended, for
  example ``u_reset_line.held$_DFF_P_``; 15,939 flops as before.
- The netlist has 94,194 cells against 93,650, and 12,045.6 um2 of cell area.
- The RTL comparison passed all its items in 1,044 s (66 minutes to fail in
  run S1), and failed only on the pending row ``rla:rtl``, which it would now
  have to drop. Nine of 50,522 compare points, bits of the lane FIFOs' write
  data, rest on 20,000 random cycles rather than a proof.
- All 67 synchronizer first stages are named ``...meta$...``; before, the scan
  stitcher found 34 of them by net name.

The two lines are in ``flow/synth.tcl`` from run C3 on, the stitcher also
takes ``meta$`` in an instance name, and the crossing entries name registers
by their kept names. A layout from this synthesis has not been signed off yet.
