Runs
====

Each row is a run of the flow that decided something. Slacks are in ns at the slow corner (1.08 V, 125 C) unless the row says otherwise, and the cell area is the standard-cell area of the netlist at that stage, without the SRAMs. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lanes
     - a9efbca
     - synthesis, LANES 3 to 6
     - see record
     - see record
     - not timed
     - \-
     - \-
     - 0.90 mm2 at LANES 4
     - `lanes <lanes.rst>`__
   * - place-square
     - 0359777
     - placement, 2419.2 x 2419.2 um core
     - -1.978 (``det_*``, ideal forwarded clock); +0.818 on ``clk_core``
     - -25.713
     - -0.728
     - \-
     - \-
     - 0.93 mm2 placed
     - `place-square <place-square.rst>`__
   * - place-wide
     - d325aa2
     - placement, 2667.84 x 2162.16 um core
     - +0.744
     - 0.000
     - -0.706
     - \-
     - \-
     - 0.90 mm2 synthesized, 53.2% placed utilization
     - `place-wide <place-wide.rst>`__
   * - cts
     - eb92fec + func constraint change
     - clock trees, setup and hold repair, both modes, slow and fast
     - +0.466 (func slow)
     - 0.000
     - +0.080 (fast)
     - \-
     - \-
     - 1.200 mm2
     - `cts <cts.rst>`__
   * - route
     - 8c93a8e
     - detailed route, extraction, GDS with seal ring and metal fill
     - -4.104 (func slow), -2.473 (shift slow)
     - -8.070, -41.796
     - +0.024 (fast)
     - 3,595 adjusted, 0 real
     - 0 router, 0 antenna; decks not run
     - 1.22 mm2
     - `route <route.rst>`__
   * - signoff-layout
     - 8c93a8e
     - sign-off's layout and timing checks on the routed chip
     - +0.640 (sign-off extraction)
     - 0.000
     - +0.006
     - \-
     - decks not run
     - 1.2195 mm2
     - `signoff-layout <signoff-layout.rst>`__
   * - route-eco A
     - 98b2d4c
     - detailed route and ECO; the ECO's global route overflowed
     - \-
     - \-
     - \-
     - 5,458 in the ECO
     - 0 router (main route)
     - 1.22 mm2
     - `route-eco <route-eco.rst>`__
   * - route-eco B
     - a26999e
     - detailed route and ECO; the ECO broke the reset's recovery
     - -3.411 after the ECO (router's extraction)
     - -350.260
     - +0.144
     - 1,220 adjusted, 0 real
     - 0 router
     - 1.22 mm2
     - `route-eco <route-eco.rst>`__
   * - route-eco C
     - 8a9d4fb
     - ECO without slew repair, GDS with seal ring and fill
     - +0.413 (sign-off's extraction, before the ECO)
     - 0.000
     - +0.025 before the ECO, +0.051 after (fast)
     - 1,220 adjusted, 0 real
     - 0 router, 0 antenna
     - 1.220 mm2
     - `route-eco <route-eco.rst>`__
   * - route-eco D
     - 832a5db
     - ECO as in C with slow-edge drivers upsized; final database and GDS
     - +0.413 (sign-off's extraction, before the ECO)
     - 0.000
     - +0.051 after the ECO (fast, router's extraction)
     - 1,220 adjusted, 0 real
     - 0 router, 0 antenna
     - 1.220 mm2
     - `route-eco <route-eco.rst>`__
   * - signoff-full
     - 832a5db
     - whole sign-off on the final database and GDS
     - +0.373 (shift slow), +0.468 (func slow)
     - 0.000
     - +0.048 (fast)
     - \-
     - DRC fails on 9 rules (well spacing at the SRAM edges, window density); LVS passes
     - 1.220 mm2
     - `signoff-full <signoff-full.rst>`__
   * - closure A
     - 6391c8f with f563be6
     - ECO; sign-off's electrical check on its DEF
     - +0.622 (func slow, sign-off's extraction before the ECO); recovery -2.460 after the ECO (router's extraction)
     - 0.000 before the ECO
     - -0.031 before the ECO (fast)
     - \-
     - 0 router; decks not run
     - \-
     - `closure <closure.rst>`__
   * - closure B
     - A with reset trees for every net above fanout 8
     - ECO; sign-off's layout and timing checks on its DEF
     - -0.263 (func slow, bank ``o1`` SRAM read)
     - -0.263
     - not kept
     - \-
     - 0 router; decks not run
     - \-
     - `closure <closure.rst>`__
   * - closure C
     - c5ed898 with the earlier fill cell list
     - ECO; sign-off's layout and timing checks on its DEF
     - +0.264 (shift slow), +1.404 (func slow)
     - 0.000
     - +0.059 (fast)
     - 424 adjusted, 0 real
     - 0 router, 0 antenna; decks not run
     - 1.260 mm2
     - `closure <closure.rst>`__
   * - signoff-closure
     - 503e6f3
     - ``make signoff`` from a clean checkout: the chip to its filled GDS, own checks, whole sign-off
     - +0.264 (shift slow), +1.404 (func slow)
     - 0.000
     - +0.059 (fast)
     - 424 adjusted, 0 real
     - DRC 0 markers, LVS 24 of 24; electrical open on the two tool rows
     - 1.260 mm2
     - `signoff-closure <signoff-closure.rst>`__
   * - release
     - build of 503e6f3
     - ``signoff run --release`` on the build of signoff-closure
     - +0.264 (shift slow), +1.404 (func slow)
     - 0.000
     - +0.059 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical fails on the two tool rows
     - 1.260 mm2
     - `release <release.rst>`__
   * - recovery trial 1
     - 764b31b with changes in the working folder
     - clock trees with chains stitched again, SRAM clocks moved, tie cells shared
     - +0.710 (func slow, estimates)
     - 0.000
     - -0.015 (fast, before global route)
     - \-
     - \-
     - \-
     - `recovery <recovery.rst>`__
   * - recovery dev1
     - 764b31b with changes in the working folder
     - ECO and GDS with decap cells; recovery of the detection reset missed after the ECO
     - -2.725 after the ECO (router's extraction)
     - -24.525
     - -0.012 (fast, router's extraction)
     - \-
     - 0 router
     - \-
     - `recovery <recovery.rst>`__
   * - recovery dev5
     - 7aadc79 with the change in the working folder
     - global route with the gated branches balanced; dropped
     - +0.246 (func slow, global route)
     - 0.000
     - -0.031 (fast, before the ECO)
     - \-
     - \-
     - \-
     - `recovery <recovery.rst>`__
   * - recovery dev6
     - 7aadc79 with the change in the working folder
     - final layout with a hold margin of 0.05 ns ahead of the ECO; dropped
     - +0.018 after the ECO (router's extraction)
     - 0.000
     - -0.010 (fast, router's extraction)
     - \-
     - 0 router
     - \-
     - `recovery <recovery.rst>`__
   * - signoff-1.1
     - 7aadc79
     - ``make signoff`` from a clean checkout: the chip to its filled GDS, own checks, whole sign-off
     - +0.344 (shift slow), +0.935 (func slow)
     - 0.000
     - +0.026 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical open on the two tool rows
     - 1.204 mm2
     - `signoff-1.1 <signoff-1.1.rst>`__
   * - release-1.1
     - build of 7aadc79
     - ``signoff run --release`` on the build of signoff-1.1
     - +0.344 (shift slow), +0.935 (func slow)
     - 0.000
     - +0.026 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical fails on the two tool rows
     - 1.204 mm2
     - `release-1.1 <release-1.1.rst>`__
   * - eco-1.2 trials 2 to 4
     - e291605 to 6919176, on a copy of the build of signoff-1.1
     - the functional ECO of release 1.2 on the 1.1 final database, judged by sign-off's equiv and frozen checks
     - +1.087 through the change (func slow, ``make eco-paths``)
     - 0.000
     - +0.134 through the change (fast)
     - \-
     - 0 router; equiv 6 of 6 and frozen 7 of 7 from trial 3 on
     - 1.204 mm2 (14 cells added, 7 removed)
     - `eco-1.2 <eco-1.2.rst>`__
   * - signoff-1.2
     - 9921099
     - ``make signoff`` from a clean checkout: release 1.1 to its GDS, the ECO to its GDS, own checks, whole sign-off of the ECO configuration
     - +0.344 (shift slow), +0.930 (func slow)
     - 0.000
     - +0.026 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical open on the two tool rows
     - 1.204 mm2
     - `signoff-1.2 <signoff-1.2.rst>`__
   * - release-1.2
     - build of 9921099
     - ``signoff run --release`` on the build of signoff-1.2
     - +0.344 (shift slow), +0.930 (func slow)
     - 0.000
     - +0.026 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical fails on the two tool rows
     - 1.204 mm2
     - `release-1.2 <release-1.2.rst>`__
   * - power-engines
     - b7c9036, on the build of signoff-1.2
     - the flip-flops' clock pin power by hand from the Liberty against both power engines
     - \-
     - \-
     - \-
     - \-
     - \-
     - 56.34 mW by the Liberty against sign-off's 66.34 mW
     - `power-engines <power-engines.rst>`__
   * - cts-1.3 trials 1 to 6
     - 212b579 and the gated RTL of e165a3b
     - clock tree stage, SRAM lead and leaf span
     - +1.856 (func slow, trial 6)
     - 0.000
     - +0.100 (fast, trial 6)
     - \-
     - \-
     - 2,370 clock buffers and 188 hold cells at the tree stage (trial 6)
     - `cts-1.3 <cts-1.3.rst>`__
   * - signoff-1.3
     - e165a3b
     - ``make signoff`` from a clean checkout: the gated RTL to its GDS, own checks, whole sign-off, release targets
     - +0.731 (shift slow), +0.923 (func slow)
     - 0.000
     - +0.070 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical open on the two tool rows
     - 1.176 mm2
     - `signoff-1.3 <signoff-1.3.rst>`__
   * - release-1.3
     - build of e165a3b
     - ``signoff run --release`` on the build of signoff-1.3
     - +0.731 (shift slow), +0.923 (func slow)
     - 0.000
     - +0.070 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical fails on the two tool rows
     - 1.176 mm2
     - `release-1.3 <release-1.3.rst>`__
   * - base-1.4 trials 1 to 5
     - working trees between 1de3a9b and 2b02bdf
     - spare cells, kept reset trees and the clock leaves, to the final layout
     - -6.363 (func slow, trial 2); +0.458 (shift slow, trial 5)
     - 0.000 (trial 5)
     - +0.098 (fast, trial 5)
     - \-
     - trial 1: DRC 0 markers, LVS 24 of 24, goals fail on power 44.66 mW
     - 2,385 clock buffers and 43.03 mW (trial 5)
     - `base-1.4 <base-1.4.rst>`__
   * - signoff-1.4
     - 2b02bdf
     - ``make signoff`` from a clean checkout: spare cells, revision register and kept reset trees to the GDS, own checks, whole sign-off, release targets
     - +0.458 (shift slow), +0.936 (func slow)
     - 0.000
     - +0.098 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical open on the two tool rows
     - 1.236 mm2, 0.053 of it spare cells
     - `signoff-1.4 <signoff-1.4.rst>`__
   * - release-1.4
     - build of 2b02bdf
     - ``signoff run --release`` on the build of signoff-1.4
     - +0.458 (shift slow), +0.936 (func slow)
     - 0.000
     - +0.098 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical fails on the two tool rows
     - 1.236 mm2
     - `release-1.4 <release-1.4.rst>`__
   * - reset-coupling-1.4
     - build of 2b02bdf
     - transistor-level dip on three reset-path nets, on sign-off's extraction of release 1.4
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `reset-coupling-1.4 <reset-coupling-1.4.rst>`__
   * - sram-hold-1.4
     - build of 2b02bdf
     - the 58 hold cells at SRAM inputs traced; tree stage trials on release 1.4's placement
     - +1.473 / +0.419 (func / shift, tree stage as built)
     - \-
     - \-
     - \-
     - \-
     - \-
     - `sram-hold-1.4 <sram-hold-1.4.rst>`__
   * - scan-out-stuck-1.4
     - build of 2b02bdf
     - gate-level bench on release 1.4's final netlist with the scan-out gate's ``test_mode`` pin tied high
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `scan-out-stuck-1.4 <scan-out-stuck-1.4.rst>`__
   * - eco-1.5
     - stage as in 333a394 (trial 4), on a copy of the build of 2b02bdf
     - change in metal alone on release 1.4, four trials; trial 3 through every check but the simulations
     - +0.458 (shift slow), +0.908 (func slow)
     - 0.000
     - +0.098 (fast)
     - \-
     - DRC 3 of 3, LVS 24 of 24; frozen 7 of 7, 66 nets rerouted, no cell added, removed, moved or resized
     - 1.236 mm2, 18 spare cells taken into use
     - `eco-1.5 <eco-1.5.rst>`__
   * - signoff-1.5
     - 64602a7 (release 1.4 part), 3185be4 (ECO part, same build)
     - ``make signoff`` from a clean checkout: release 1.4, then the change in metal alone on it, each with its whole sign-off and release targets
     - +0.458 (shift slow), +0.908 (func slow)
     - 0.000
     - +0.098 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; frozen 7 of 7, goals 10 of 10; electrical open on the two tool rows
     - 1.236 mm2, 18 spare cells in use
     - `signoff-1.5 <signoff-1.5.rst>`__
   * - release-1.5
     - build of 3185be4
     - ``signoff run signoff/neath_vfb_eco.toml --release`` on the build of signoff-1.5
     - +0.458 (shift slow), +0.908 (func slow)
     - 0.000
     - +0.098 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical fails on the two tool rows
     - 1.236 mm2
     - `release-1.5 <release-1.5.rst>`__
   * - signoff-1.6
     - aaf699b
     - ``make signoff`` from a clean checkout: the history mend, the ``irq`` bound and release 1.5's change to the GDS, own checks, whole sign-off, release targets, slew stand-in
     - +0.677 (shift slow), +1.282 (func slow)
     - 0.000
     - +0.095 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; goals 5 of 5; electrical open on the two tool rows; slew stand-in passes
     - 1.244 mm2
     - `signoff-1.6 <signoff-1.6.rst>`__
   * - release-1.6
     - build of aaf699b
     - ``signoff run signoff/neath_vfb.toml --release`` on the build of signoff-1.6
     - +0.677 (shift slow), +1.282 (func slow)
     - 0.000
     - +0.095 (fast)
     - \-
     - DRC 0 markers, LVS 24 of 24; electrical fails on the two tool rows
     - 1.244 mm2
     - `release-1.6 <release-1.6.rst>`__
