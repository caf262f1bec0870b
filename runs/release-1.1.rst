Release run of 1.1
==================

The release bars of the sign-off command ran on the build of run signoff-1.1 (commit 7aadc79), in their own output folder, right after ``make signoff`` had ended:

::

   signoff run signoff/neath_vfb.toml -j 8 --release --out build/signoff/release

Under ``--release`` nothing may stay open, so the two tool rows of ``signoff/pending`` fail the electrical check where the whole run left them open:

::

   FAIL  electrical   15 of 19 items passed, 361 s
           fail slew/func/slow_1p08V_125C: 25 pins over; worst IO_BOND_u_pad_irq/pad 2.812 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 2.812 ns (at most 1.5) [open: tool: ...]
           fail slew/func/typ_1p20V_25C: 25 pins over; worst IO_BOND_u_pad_irq/pad 1.835 ns (at most 1.5), IO_BOND_u_pad_det_data_0/pad 1.834 ns (at most 1.5) [open: tool: ...]
           fail slew/shift/slow_1p08V_125C: 25 pins over; ...
           fail slew/shift/typ_1p20V_25C: 25 pins over; ...
   PASS  slack        39 of 39 items passed, 416 s
   PASS  drc          3 of 3 items passed, 3694 s
   PASS  lvs          24 of 24 items passed, 3769 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL neath_vfb (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passes, as in run signoff-1.1, and the record check finds the run's figures equal to ``runs/signoff.csv``, which that run renewed. The run took 65 minutes. The bond pads' pins on the board's 10 pF node stay over the 1.5 ns slew limit at the slow and typical corners, because the check takes only pins of block and pad masters as macro pins and refuses the bond pad, a cover cell without Liberty (run records closure and signoff-1.1). The pads' own pins on the same node are listed as macro pins and held to their tables' range, which they meet. The kit's extra DRC rules were left out, as for every release of over 10,000 cells.
