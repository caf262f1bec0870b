NEATH-VFB
=========

NEATH-VFB is a velocity-filter-bank scan correlator for marine radar, built as one chip in IHP SG13G2. It is described in four documents.

.. list-table::
   :header-rows: 1

   * - document
     - contents
   * - `NEATH-VFB design <plan.rst>`__
     - function, units, pipeline, clocks, crossings, resets, floorplan, power grid, test and budgets
   * - `NEATH-VFB interface <interface.rst>`__
     - pins, board timing, video ingest, hypotheses, records, detection port, SPI, registers and resets, as seen at the ports
   * - `NEATH-VFB integration notes <integration.rst>`__
     - die, pad and bond list, board timing sheet, scan chains and the floorplan note
   * - `NEATH-VFB design review <design_review.rst>`__
     - the findings of the reviews of the plan, their fixes and the tests and runs that cover them
