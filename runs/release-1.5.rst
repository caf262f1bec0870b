Release run of 1.5
==================

The release bars of the sign-off command ran on the ECO configuration on the build of run signoff-1.5 (commit 3185be4), in their own output folder, beside the ECO part of ``make signoff`` on the same build:

::

   signoff run signoff/neath_vfb_eco.toml --release -j 8 --out build/signoff/release_eco

Under ``--release`` nothing may stay open, so the two tool rows of ``signoff/pending`` fail the electrical check where the whole run left them open:

::

   FAIL  electrical   15 of 19 items passed, 173 s
   PASS  slack        39 of 39 items passed, 185 s
   PASS  frozen       7 of 7 items passed, 545 s
   PASS  power        5 of 5 items passed, 938 s
   PASS  mutants      2 of 2 items passed, 1937 s
   PASS  gatesim      24 of 24 items passed, 2015 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  lvs          24 of 24 items passed, 2829 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL neath_vfb_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Every other check passes, as in run signoff-1.5, the frozen check and the goals of no cell added, removed, resized or moved among them. The record check compares the run's figures with the ECO's rows of ``runs/signoff.csv``, which the first ECO part of run signoff-1.5 had written before this run began and the second wrote again while it ran, with the same figures, and finds them equal. The run took 48 minutes.

The bond pads' pins on the board's 10 pF node stay over the 1.5 ns slew limit at the slow and typical corners (2.812 ns and 1.834 ns), because the check takes only pins of block and pad masters as macro pins and refuses the bond pad, a cover cell without Liberty. They were tried again on the second build at commit 64602a7, whose ECO GDS is byte for byte this build's and whose DEF differs in the names of two nets of the revision cells, with ``IO_BOND_u_pad_*/pad`` listed under ``[[timing.macro_pin]]`` in a scratch copy of the ECO configuration inside the build folder, which is not committed. The electrical check refused it again:

::

   ERROR electrical   0 of 1 items passed, 172 s
           error run: [[timing.macro_pin]] IO_BOND_u_pad_*/pad matches no macro or pad pin (INSTANCE/PIN)

The pads' own pins on the same node are listed as macro pins and held to their tables' range, which they meet. The kit's extra DRC rules were left out, as for every release of over 10,000 cells.
