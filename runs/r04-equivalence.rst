r04: equivalence of the placed netlist
======================================

After the lanes landed, the check of the placed netlist against the RTL ran
out of its budget instead of proving it.

The check ended without a verdict twice, first after 915 s, naming the data
pins of ``u_control.hrdata_q`` as suspects, then at its budget of 1,217 s.
The log excerpts are in the tools folder.

Diagnosis
---------

The reference's findings name x: ``row_output`` reads ``slot0_q``,
``slot1_q``, ``null_q``, ``pad_q``, ``last_q`` and ``valid_q`` at an index
that can pass the end of their three entries (lines 110 to 118). Simulation
gives x there and synthesis any value. The job held the netlist to agree with
every value of such an x, which no netlist can do, so the search never
closed. A second run also met a reference made from RTL
that another edit had changed after synthesis (a lane SRAM without partner).

Fix
---

The job now takes an x of the reference as any value, as the findings ask. Synthesis works on a copy of the RTL, and
the reference is made from that copy. Placement repair keeps the synthesized
logic (``repair_timing -skip_pin_swap``), so the cones stay as synthesis
built them.

.. list-table::
   :header-rows: 1

   * - run
     - job
     - result
     - time
   * - r04
     - x of the reference matched for every value
     - no verdict
     - 915 s
   * - r04, reset named
     - as above, resets held 4 cycles
     - no verdict
     - 1219 s
   * - r07
     - x of the reference taken as any value
     - equivalent, certificate checked
     - about 60 s

The reads past the end remain in the RTL. They are harmless in the netlist
only if no valid row reads them, which the testbench has to show.
