Coupled dip on three reset-path nets of release 1.4
===================================================

Three nets on the path into the detection reset were simulated at the transistor level from sign-off's extraction of release 1.4 (run signoff-1.4, commit 2b02bdf). They are the worst net of the project's estimate, ``u_core.detection_reset_aligned`` at 0.275 of the supply, and the two nets that the router's repair warned about during global routing and the ECO stage, ``_1476_`` at 0.93 and ``net24657`` at 0.82. Every simulated dip lies below 0.13 of the supply at both corners, well inside the bound of 0.40 in the plan (section Crosstalk on reset nets). The project's estimate lies above the simulation on all three nets, so it holds as the bound's check. The router's figures do not describe the final wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - net
     - role
     - quiet level
     - driver
     - coupled neighbours (count, Cc at slow)
     - estimate
     - router's warning
     - simulated, slow
     - simulated, fast
   * - ``u_core.detection_reset_aligned``
     - ahead of the detection reset synchronizer
     - 0
     - ``sg13g2_sdfrbpq_1``
     - 5, 30.90 fF
     - 0.275
     - not named
     - 0.112
     - 0.126
   * - ``net24657``
     - ``test_mode`` to the select of the synchronizer's bypass multiplexer
     - 0
     - ``sg13g2_buf_1``
     - 2, 3.62 fF
     - 0.259
     - 0.82
     - 0.094
     - 0.085
   * - ``_1476_``
     - inverted ``test_mode`` ahead of the detection reset synchronizer
     - 1
     - ``sg13g2_inv_1``
     - 1, 0.08 fF
     - 0.004
     - 0.93
     - 0.002
     - 0.002

Figures are fractions of the supply (1.08 V at slow, 1.32 V at fast), the largest over every load pin and every alignment of the edges. The estimate is the line of ``build/pnr/reset_noise.txt`` for the net:

::

   net                              driver            pins resets length_um  cc_ff  cg_ff rd_kohm rw_kohm tr_ns estimate
   u_core.detection_reset_aligned   sg13g2_sdfrbpq_1     4      2     594.6  30.90  73.14   6.245   0.536 0.108    0.275
   net24657                         sg13g2_buf_1         2     23      19.1   3.62   5.71   6.266   0.089 0.051    0.259
   _1476_                           sg13g2_inv_1         3   4986      12.7   0.08   7.06   6.239   0.086 0.111    0.004

The worst net at slow, as printed by the script:

::

   net u_core.detection_reset_aligned, slow corner (1.08 V), quiet at 0, driver sg13g2_sdfrbpq_1 (Q)
   ground 65.39 fF, load pins 7.59 fF, quiet coupling 0.00 fF, switching coupling 30.90 fF from 5 neighbours, aggressors rise
   load pin                                                      together      pin0      pin1      pin2       sum
   u_core.u_history.g_bank[10].u_bank.address[5]$_DFF_PN0_/SCD     0.0790    0.1120    0.1116    0.1116    0.1178
   hold24033/A                                                     0.0687    0.1021    0.1022    0.1022    0.1061
   load_slew21820/A                                                0.0688    0.1023    0.1023    0.1023    0.1062
   largest dip 0.1120 of the supply at u_core.u_history.g_bank[10].u_bank.address[5]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1), edges aligned at pin0

The neighbours and their edges (slew from 20% to 80% at the driver's output):

.. list-table::
   :header-rows: 1

   * - victim
     - neighbour
     - driver
     - Cc at slow (fF)
     - slew at slow (ns)
     - slew at fast (ns)
     - in operation
   * - ``u_core.detection_reset_aligned``
     - ``net23512``
     - ``sg13g2_inv_4``
     - 22.75
     - 0.395
     - 0.149
     - detection output control, switches
   * -
     - ``net24784``
     - ``sg13g2_buf_16``
     - 4.99
     - 0.072
     - 0.018
     - ``test_mode`` repeater, constant
   * -
     - ``_1452__tree_1_1466_out``
     - ``sg13g2_buf_1``
     - 2.03
     - 0.217
     - 0.082
     - ``scan_en`` tree, constant
   * -
     - ``_0944_``
     - ``sg13g2_sdfrbpq_2``
     - 1.04
     - 0.451
     - 0.154
     - bank 11 read data bit 7, switches
   * -
     - ``u_core.u_history._0391_``
     - ``sg13g2_inv_2``
     - 0.09
     - 0.318
     - 0.113
     - history logic, switches
   * - ``net24657``
     - ``net24623``
     - ``sg13g2_buf_8``
     - 2.25
     - 0.030
     - 0.013
     - ``test_mode`` repeater, constant
   * -
     - ``net24622``
     - ``sg13g2_buf_2``
     - 1.37
     - 0.062
     - 0.026
     - ``test_mode`` repeater, constant
   * - ``_1476_``
     - ``u_core.u_det_reset_sync.stage2``
     - ``sg13g2_sdfrbpq_2``
     - 0.09
     - 0.067
     - 0.028
     - changes only at a detection reset

Roles and quiet levels
----------------------

The detection reset synchronizer's asynchronous input is formed by ``_1736_`` (``sg13g2_a21oi_1``) as ``rst_n`` and not (``detection_reset_aligned`` and not ``test_mode``). In operation ``test_mode`` is 0 and ``detection_reset_aligned`` is 0 between detection resets.

``u_core.detection_reset_aligned`` is the output of the register that aligns the detection reset. It sits at 0, so a rise matters. It reaches the gate's A1 through three hold buffers, and a rise toward 1 there clears both synchronizer stages, so the bound applies through the synchronizer's input. It also drives ``load_slew21820`` into the detection output logic and the scan input of a bank address register.

``_1476_`` is the inverted ``test_mode`` from ``_1728_``, the gate's A2, and sits at 1, so a dip toward 0 matters. While ``detection_reset_aligned`` is 0 the gate ignores A2. The net also feeds ``load_slew22425``, which carries the inverted ``test_mode`` on to the test clock multiplexers, so its dip is held to the same bound.

``net24657`` is not ahead of the synchronizer. It is one of the repeater nets of ``test_mode`` (84 buffers and two inverters after the pad), and leads through four more buffers to the select of ``u_core.u_det_reset_sync.u_bypass``, whose output drives the detection reset tree (23 reset pins). It sits at 0, so a rise matters. A rise selects ``rst_n``, which is 1 in operation like the synchronizer's output, so a glitch on the select reaches the tree only through the multiplexer's own switching.

Method
------

``scripts/reset_coupling.py`` reads the victim's resistors and grounded capacitors from the SPEF and adds each load pin's capacitance from the corner's Liberty, because the extraction carries no pin capacitance. The driving cell is the kit's transistor netlist with its inputs held so that the output sits at the quiet level. The flip-flop is cleared by a pulse on ``RESET_B`` at 1 ns, with ``CLK``, ``D``, ``SCD`` and ``SCE`` at 0. Every coupling capacitor to another net becomes a capacitor to that net's ramp, one ramp for each neighbour net, from rail to rail in its slew divided by 0.6. Neighbours driven by tie cells are counted as grounded. The other neighbours all switch in the direction that pulls the victim away from its level, including the ``test_mode`` and ``scan_en`` nets that are constant in operation. The ramp is applied at the far end of each coupling capacitor, so the neighbour's own wire does not slow it.

Each neighbour is simulated alone first, which gives the time of its peak at every load pin. Then all neighbours are simulated together once with their edges at the same moment and once for each load pin with the edges shifted so that their single peaks meet at that pin. The last column of the script's table is the sum of the single peaks, which bounds every alignment while the victim stays in its linear range. The chosen alignment comes within 0.011 of it on every net, and on ``net24657`` slightly above it, where the driver is not quite linear.

The slews are the minimum rise and fall slews at each neighbour's driver pin, from a timing session on ``6_final.odb`` with that corner's Liberty and SPEF. No constraints were read, so that the case analysis on ``test_mode`` and ``scan_en`` leaves those nets their edges. The Liberty tables of the driver at the net's load and at the smallest input slew, the script's fallback, give 0.120 and 0.140 for ``detection_reset_aligned``, 0.097 and 0.086 for ``net24657`` and 0.002 for ``_1476_`` (slow and fast). The cell Liberty is the platform's, which the flow and sign-off read. Sign-off's fast SPEF is its slow one with ``*C_UNIT`` 0.88 pF in place of 1.12 pF, so the fast runs have 0.79 of the slow capacitance and the same wire resistance.

Cause of the differences
------------------------

The estimate on ``detection_reset_aligned`` applies the fastest edge among its neighbours (0.065 ns, a ``test_mode`` repeater with 5 fF) to all 30.9 fF, while 22.8 fF belong to ``net23512``, whose edge takes 0.395 ns. With every neighbour given 0.065 ns the simulation reaches 0.248 against the estimate's 0.275. The remaining margin is the holding resistance.

The estimate takes the holding resistance from the slope of the Liberty delay over ln 2, which gives 6.2 to 6.3 kohm for all three drivers. A deck of the kit's netlists at the slow corner, with the output forced 10% of the supply from its rail, gives 1.76 kohm for the pull-down of ``sg13g2_buf_1`` and of the flip-flop's ``Q``, and 2.77 kohm for the pull-up of ``sg13g2_inv_1``. On ``net24657``, where the estimate already used the neighbours' edge of 0.030 ns, this accounts for most of the difference. The simulation gives 0.118 with both neighbours at 0.030 ns, against the estimate's 0.259.

The router's figures cannot come from the final wires. ``_1476_`` had the same three pins within 7 um and the same eleven routing guides in the global-routing database as in the final one, and its extraction holds 0.08 fF of coupling. At global routing ``net24657`` ran from ``load_slew24795`` straight to the bypass select 640 um away, and later repair split it, so the short net that kept the name is not the wire that was warned about. That long wire now lies in ``net24788`` to ``net24790`` (109, 1,231 and 706 um). The longest coupled one, ``net24790`` with 33.1 fF to 16 neighbours, was simulated as a check and dips by 0.074 at slow against an estimate of 0.155. The log does not show how the router's repair forms its figure. All the switching neighbours of ``net24657`` are ``test_mode`` repeaters that only move with the victim itself.

No net lies above the bound, so no fix is proposed.

Commands
--------

The slews were written as ``net rise_ns fall_ns`` lines (``slews_slow.txt``, ``slews_fast.txt``) by ``flow/report_net_slews.tcl`` in the layout tool that make names ``LAYOUT``, with ``DATABASE`` the final database, ``LIBERTY`` the corner's cell Liberty, ``SPEF`` the corner's extraction, ``NETS`` the victims' neighbours and ``RESULT`` the file. Each net was run as follows, with ``--corner fast``, the fast SPEF, Liberty and slews for the fast figures:

::

   python3 scripts/reset_coupling.py build/signoff/neath_vfb/parasitics/slow_1p08V_125C.spef \
       u_core.detection_reset_aligned --level 0 \
       --input RESET_B=0:1 --input CLK=0 --input D=0 --input SCD=0 --input SCE=0 \
       --corner slow --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       --slews slews_slow.txt --folder /tmp/reset_coupling
   python3 scripts/reset_coupling.py build/signoff/neath_vfb/parasitics/slow_1p08V_125C.spef net24657 --level 0 ...
   python3 scripts/reset_coupling.py build/signoff/neath_vfb/parasitics/slow_1p08V_125C.spef _1476_ --level 1 ...

A net takes 5 to 25 s with four simulations at a time.

The script was seen to fail (exit status 1) on a net that is not in the SPEF, on a run cut off by ``--timeout 0.05``, and on a measurement that ngspice could not make because ``--settle 0.02`` put the quiet sample before the start of the run:

::

   error: net no_such_net is not in data/slow_1p08V_125C.spef
   error: ngspice did not finish net24657_slow_alone0.cir within 0.05 s, see decks/fail_timeout/net24657_slow_alone0.log
   error: unparsed measurement quiet0 in decks/fail_measure/net24657_slow_alone0.log

Not checked
-----------

The receivers are pin capacitances, not transistors, and the neighbours' own wire resistance was left out, which makes their edges at the victim faster than they are. The glitch that a rise on the bypass select could cause at the multiplexer's output was not simulated, nor was the gate ``_1736_`` with the dip of ``detection_reset_aligned`` on its input. Only the three nets and ``net24790`` were simulated, not the other 2,405 nets of the report. The typical corner was not run.
