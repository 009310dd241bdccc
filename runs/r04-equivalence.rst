r04: equivalence of the placed netlist
======================================

After the lanes landed, the check of the placed netlist against the RTL ran
out of its budget instead of proving it.

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: suspect: u_control.hrdata_q[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L) net at its data
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
   share at 1217 s

Diagnosis
---------

The reference's findings name x: ``row_output`` reads ``slot0_q``,
``slot1_q``, ``null_q``, ``pad_q``, ``last_q`` and ``valid_q`` at an index
that can pass the end of their three entries (lines 110 to 118). Simulation
gives x there and synthesis any value. The job held the netlist to agree with
every value of such an x (``golden_x: free``), which no netlist can do, so
the search never closed. A second run also met a reference made from RTL
that another edit had changed after synthesis (a lane SRAM without partner).

Fix
---

The job now takes an x of the reference as any value (``golden_x:
dont_care``), as the findings ask. Synthesis works on a copy of the RTL, and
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
     - ``golden_x: free``
     - inconclusive
     - 915 s
   * - r04, reset named
     - ``golden_x: free``, resets held 4 cycles
     - inconclusive
     - 1219 s
   * - r07
     - ``golden_x: dont_care``
     - equivalent, certificate checked
     - about 60 s

The reads past the end remain in the RTL. They are harmless in the netlist
only if no valid row reads them, which the testbench has to show.
