Release run of 1.6
==================

The release bars of the sign-off command ran on the build of run signoff-1.6 (commit aaf699b), in their own output folder, with the lock beside the clone:

::

   signoff run signoff/neath_vfb.toml --release -j 8 --out so_release

Under ``--release`` nothing may stay open, so the two tool rows of ``signoff/pending`` fail the electrical check where the whole run left them open:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 40 s
   FAIL  electrical   15 of 19 items passed, 174 s
   PASS  slack        39 of 39 items passed, 176 s
   PASS  exceptions   3 of 3 items passed, 313 s
   PASS  power        5 of 5 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 1623 s
   PASS  lvs          24 of 24 items passed, 1790 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL neath_vfb (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passes, the lock check among them. The record check compares the run's figures with ``runs/signoff.csv`` as run signoff-1.6 wrote it and finds them equal. The run took 30 minutes.

The bond pads' pins on the board's 10 pF node stay over the 1.5 ns slew limit at the slow and typical corners (2.812 ns and 1.834 ns). They were tried again on this build, with ``IO_BOND_u_pad_*/pad`` listed under ``[[timing.macro_pin]]`` in a scratch copy of the configuration inside the build folder, which is not committed. The electrical check refused it again:

::

   ERROR electrical   0 of 1 items passed, 129 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_*/pad matches no macro or pad pin (INSTANCE/PIN)

The pads' own pins on the same node are listed as macro pins and held to their tables' range, which they meet. ``make slew-pins`` on the same build found the 25 bond pads' pins, and no other pin, over the limit in both modes at both corners (run record signoff-1.6). The kit's extra DRC rules were left out, as for every release of over 10,000 cells.
