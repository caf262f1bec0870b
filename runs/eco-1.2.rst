Functional ECO of release 1.2
=============================

Release 1.2 adds ``IRQ_STATUS`` bit 4 and ``IRQ_ENABLE`` bit 4 to the final database of release 1.1 (run signoff-1.1, commit 7aadc79). The stage ``make eco-layout`` (``flow/eco_functional.tcl``) was developed on a copy of that run's build, with the 1.1 flow untouched. Three versions of the cone copy were tried, each judged by sign-off's equiv and frozen checks on the ECO's final DEF (``signoff run signoff/neath_vfb_eco.toml --only frozen,equiv``).

.. list-table::
   :header-rows: 1

   * - trial
     - cones compared against
     - outcome
   * - 1
     - the 1.1 synthesized netlist, gate by gate
     - 4,113 register inputs differed; dropped before layout
   * - 2
     - the 1.1 synthesized netlist, by response to random values
     - 2 registers changed, 2 added, 12 gates; equiv failed on ``irq_status[4]``
   * - 3
     - the 1.1 final netlist of the layout, by response
     - the same registers and gates; equiv 6 of 6 and frozen 7 of 7 pass

Trial 1
-------

Synthesis of the patched RTL restructures units whose RTL did not change. The cone of ``u_core.u_async_fifo.read_gray[0]``, for example, is an ``a22oi`` over a ``nor2`` and a ``nand3`` in 1.1 and an ``a22oi`` over a ``nor2``, a ``nand3`` and a ``nand3b`` in the new netlist, with the same function. A gate-by-gate comparison called 4,113 register inputs changed, which no ECO of 150 cells can copy.

Trial 2
-------

``scripts/eco_cones.py`` now gives every net its response to the same 8,192 random values on the registers, macros, pads and ports of both netlists, from the cells' Liberty functions. A register input changes where its response changes, and a cone stops at any net whose response the old netlist already gives. Responses that stay at 0 or 1 are never matched, since a rare event (an address decode is 1 once in 512 values) can look constant, and a constant is copied only where synthesis drew a tie cell. Two register inputs changed (``irq`` and ``spi_read_data[4]``), two registers are new, and 12 gates are copied.

The first version swept the gates left without loads before it connected the new inputs, and removed the grid table's read gates that the new cone of ``spi_read_data[4]`` reuses. The sweep now runs last.

The layout then failed the equivalence check:

::

   FAIL  equiv        5 of 6 items passed, 229 s
           fail registers: 1 of 10431 registers' next states differ from the synthesised netlist: u_core.u_regs.irq_status[4]

The record event reached the new cone through gate ``_1734_``, which gives the event in the synthesized netlist. In the layout, repair had put an inverter pair (``rebuffer24554``, ``rebuffer24555``) behind the event's gate and moved ``_1734_`` onto the non-inverted copy, so ``_1734_`` there gives the complement. A gate's name does not carry its function through the layout's repairs.

Trial 3
-------

The cones are now compared with the layout's own netlist (``make`` writes ``build/pnr/6_final.v`` from the 1.1 final database), and each input that the layout already carries names every net of the layout with that response, buffered and delayed copies included. The ECO connects each input to the nearest of those nets with room for one more load. The record event then came from ``net24558``, behind the inverter pair. The scan outputs are left out of the comparison, because the RTL ties them low and the chains drive them.

::

   PASS  equiv        6 of 6 items passed, 104 s
           pass registers: 10431 of 10431 registers' next states proved equal to the synthesised netlist
   PASS  frozen       7 of 7 items passed, 201 s
   figures: cells_added=14 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=59

The frozen check counts no fill cell, so naming the 31 fill cells that the new cells replaced under ``frozen.except`` failed its item ``listed`` ("31 frozen.except names that match no change"), and it counts the seven gates of the old cones that the ECO removes as start cells removed. ``frozen.except`` therefore names the two new registers and those seven gates.

Trial 4
-------

The layout picture of the changed area showed the floorplan's fence of the SPI target and the registers (region ``control``, from 2243.94 um up in core coordinates) with twelve new cells inside it that were not its members, and ``irq_status[4]`` and the ``a21o`` of its next state below it, at 2215.08 and 2177.28 um, where the record event from the detection port pulled their targets. Each new cell now joins the region of its unit's cells and takes fill only inside that region's box, and a cell of a unit without a region only outside every fence. All fourteen now stand in ``control``. ``irq_status[4]`` moved to 2256.66 um and the ``a21o`` to 2245.32 um, 70 um from its target, which cost 0.006 ns of hold slack on the scan path into ``irq_status[4]`` (0.154 to 0.148 ns at the fast corner, router's extraction). Equivalence and the frozen check pass as in trial 3.

.. image:: eco-1.2.png
   :width: 480

The picture (``make eco-picture``) shows the changed area, 1571.84 to 1888.48 um by 2137.28 to 2345.80 um in die coordinates, with the fourteen new cells in green and the fence ``control`` lighter than the engine's rows below it. The ECO's check of this build (``signoff run ... --only frozen,equiv,placement``) passed placement 3 of 3, equiv 6 of 6 and frozen 7 of 7, with 14 cells added, 7 removed, none resized or moved, and 56 nets routed again.
