Release run of 1.4
==================

The release bars of the sign-off command ran on the build of run signoff-1.4 (commit 2b02bdf), in their own output folder, right after ``make signoff`` had ended:

::

   signoff run signoff/neath_vfb.toml --release -j 8 --out build/signoff/release

Under ``--release`` nothing may stay open, so the two tool rows of ``signoff/pending`` fail the electrical check where the whole run left them open:

::

   FAIL  electrical   15 of 19 items passed, 136 s
   PASS  slack        39 of 39 items passed, 145 s
   PASS  power        5 of 5 items passed, 644 s
   PASS  drc          3 of 3 items passed, 1575 s
   PASS  mutants      2 of 2 items passed, 1629 s
   PASS  gatesim      24 of 24 items passed, 1665 s
   PASS  lvs          24 of 24 items passed, 2101 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL neath_vfb (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passes, as in run signoff-1.4. The record check compares the run's figures with the chip's rows of ``runs/signoff.csv``, which run signoff-1.4 wrote, and finds them equal. The run took 35 minutes.

The bond pads' pins on the board's 10 pF node stay over the 1.5 ns slew limit at the slow and typical corners (2.812 ns and 1.834 ns), because the check takes only pins of block and pad masters as macro pins and refuses the bond pad, a cover cell without Liberty. They were tried again on the second build of release 1.4, whose DEF and GDS are byte for byte this build's, with ``IO_BOND_u_pad_*/pad`` listed under ``[[timing.macro_pin]]`` in a scratch configuration inside the build folder, which is not committed. The electrical check refused it again:

::

   ERROR electrical   0 of 1 items passed, 132 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_*/pad matches no macro or pad pin (INSTANCE/PIN)

The pads' own pins on the same node are listed as macro pins and held to their tables' range, which they meet. The kit's extra DRC rules were left out, as for every release of over 10,000 cells.
