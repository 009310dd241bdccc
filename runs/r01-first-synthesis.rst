r01, r02: first synthesis and outline
=====================================

The first synthesis of the full RTL (the top with every port, all units and
the wrappers) ran at SS in LVT with registers kept and no inferred clock
gating. It sized the outline.

.. code-block:: text

   floorplan: netlist area 25521.3 um2, core 268.596 x 179.280 um
   east_strip_um 68.870

Synthesis counted 91,960 cells, 18,992 of them flops, and estimated the clock
43 ps short. The netlist holds 91,960 cells, far above the planned 50,000 instances. Of
these, 18,992 are flops, 21,594 are AO32 gates and 16,328 are INVx1. Each
flop with an enable keeps its value through an AO32 feedback mux, because the
kit has no flop with an enable pin, and the QN-only flops add an inverter
where the same polarity is kept. The estimate of 43 ps short ran from a unit
reset copy (``rst_lane_n``) to ``row_tvalid``.

Decision
--------

The outline was fixed from this run at 53 %: 25,521 um2 of cells and macros
by LEF size over 48,153 um2 of core, 268.596 x 179.280 um in 1.5:1, which
leaves an east strip of 68.87 um beside the SRAM row. The placement of this
netlist (r02) met both clocks at SS with all derates and reached 135,004
instances, of which 7,536 are taps and 21,302 buffers from the repair of the
70 ps transition limit and of timing.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - r01/r02
   * - instances at synthesis
     - about 50,000
     - 91,960
   * - flops
     - 12,600
     - 18,992
   * - cells and macros
     - 19,660 um2
     - 25,521 um2
   * - core
     - 236 x 157 um
     - 268.596 x 179.280 um

The instance count is a matter for the RTL: the size limit of 100,000 cells
allows 150,000 logic cells in the synthesized netlist, but the placed design
is past 100,000 instances before the clock tree and hold repair. Later RTL
(r03) came to 82,425 cells and 16,208 flops, and the outline stayed as
fixed until the lane count was set (r06).
