Release run of 1.2
==================

The release bars of the sign-off command ran on the build of run signoff-1.2 (commit 9921099), in their own output folder, right after ``make signoff`` had ended:

::

   signoff run signoff/neath_vfb_eco.toml -j 8 --release --out build/signoff/release

Under ``--release`` nothing may stay open, so the two tool rows of ``signoff/pending`` fail the electrical check where the whole run left them open:

::

   FAIL  electrical   15 of 19 items passed, 106 s
           fail slew/func/slow_1p08V_125C: 25 pins over; worst IO_BOND_u_pad_irq/pad 2.812 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 2.812 ns (at most 1.5) [open: tool: ...]
           fail slew/func/typ_1p20V_25C: 25 pins over; worst IO_BOND_u_pad_irq/pad 1.835 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 1.834 ns (at most 1.5) [open: tool: ...]
           fail slew/shift/slow_1p08V_125C: 25 pins over; ...
           fail slew/shift/typ_1p20V_25C: 25 pins over; ...
   PASS  slack        39 of 39 items passed, 109 s
   PASS  frozen       7 of 7 items passed, 237 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  lvs          24 of 24 items passed, 2049 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL neath_vfb_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Every other check passes, as in run signoff-1.2, the bench check with the twelve runs of the release 1.2 bench among them. The record check compares the run's figures with the ECO configuration's rows of ``runs/signoff.csv``, which the first whole run of release 1.2 (commit 6919176, on an earlier machine) wrote and run signoff-1.2 wrote again unchanged, and finds them equal. The run took 34 minutes. For part of it, ``make eco-views`` and the release 1.1 views for their comparison ran beside it on the same build (run record signoff-1.2, section Hand-off views).

The bond pads' pins on the board's 10 pF node stay over the 1.5 ns slew limit at the slow and typical corners, because the check takes only pins of block and pad masters as macro pins and refuses the bond pad, a cover cell without Liberty. They were tried again on this build and refused again (run record signoff-1.2). The pads' own pins on the same node are listed as macro pins and held to their tables' range, which they meet. The kit's extra DRC rules were left out, as for every release of over 10,000 cells.
