r06: six lanes and the outline
==============================

The RTL set ``LANES`` to 6 after the first synthesis, which had 91,960 cells
with eight lanes against a plan of about 50,000. The first synthesis with six
lanes gave 60,439 cells, 13,192 flops and 18,236 um2 of cells and macros by
LEF size.

.. code-block:: text

   floorplan: netlist area 18236.3 um2, core 268.596 x 179.280 um
   macros: lane row ends at 153.45 um, east strip 117.31 um

Synthesis estimated the clock met with 20 ps to spare.

Diagnosis
---------

In the outline of r01 (268.596 x 179.280 um) the six-lane netlist filled 47.6 %
of the core, and the SRAM row of three pairs left an east strip of 117 um.
The outline had been sized for eight lanes.

Fix
---

The outline was derived again from this synthesis at 53 % and 1.5:1, as the
floorplan document shows, and the macro script places six to eight lanes as
mirrored pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - r01 outline
     - r06 outline
   * - core
     - 268.596 x 179.280 um
     - 226.800 x 151.740 um
   * - utilization at synthesis
     - 47.6 %
     - 53.0 %
   * - east strip
     - 117.31 um
     - 75.51 um
   * - placed instances (r07)
     -
     - 88,505
   * - placed utilization (r07)
     -
     - 63.0 %
   * - worst setup slack at placement, SS (r07)
     -
     - +125.7 ps
