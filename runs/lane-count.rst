Lane count from the first synthesis
===================================

The specification allows 6 to 8 unpack lanes and asks for the count that
comes nearest the planned 50,000 instances, counted at the first synthesis
with resets in (scan flops replace flops one for one after the floorplan,
so they do not change the count). The RTL of commit 4750a39 was synthesized
at SS in LVT with registers kept, once for each lane count, with the
project's synthesis script and ``LANES`` given as a parameter.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area (um2)
     - synthesis estimate of core_clk slack
   * - 6
     - 66,211
     - 13,816
     - 18,695
     - +29 ps
   * - 7
     - 74,415
     - 15,012
     - 21,120
     - +16 ps
   * - 8
     - 82,425
     - 16,208
     - 23,578
     - +25 ps

Each lane costs about 8,200 cells, of which about 1,200 are flops. Every
count is above the plan, so ``LANES`` is set to 6, which comes nearest. The
cells are dominated by flops and what each flop brings with it in this kit:
of the 66,211 cells at six lanes, 13,816 are flops, 16,590 are AO32 gates
(mostly the hold multiplexer of a flop with an enable, since the kit has no
enable flop) and 12,442 are inverters (the kit's scan-ready flops have only
an inverted output, and registers keep their polarity for the equivalence
check). The planned size in the specification is corrected to the six-lane figure
of the later run.

A trial with inferred clock gating on top of the RTL's own gates (gates of
at least three bits, not behind an RTL gate in the same module) took the
8-lane netlist from 82,425 to 72,630 cells with 815 more gates. It was not
adopted here. The clock plan keeps gating to the RTL's wrappers, so that every
gated net is known to the tree builder from the RTL. Whether inferred gates
can replace the hold multiplexers without a second level of gating is open.

The lane's bubble-free page change and the crossbar's arbitration by pair
index later took the six-lane netlist to 55,824 cells and 13,561 registers
(r18, commit 6c8370a). Seven lanes would add about 6,000 cells more, so six
remain nearest the plan.
