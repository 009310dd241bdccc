r17, r18: first whole sign-off and the repeat of the groups it failed
=====================================================================

r17 ran the whole sign-off on a clean build of the flow of commit c38294d,
with the crossbar of a working copy that the later commit c38294d replaced
(the arbitration by pair index in an earlier form). It used 8 cores.

.. code-block:: text

   FAIL  crossings    4 of 7 items passed, 288 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_control.u_in_reset_sync.first_stage (hclk) to scan_out[7] (core_clk)
   ERROR power        0 of 1 items passed, 1799 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL,
           after: [bench] ERROR at core cycle 26, 23.634 ns: scan_out b7 in functional mode
   PASS  slack        36 of 36 items passed, 1956 s
   PASS  electrical   13 of 13 items passed, 1941 s
   PASS  routing      5 of 5 items passed, 2073 s
   PASS  lvs          7 of 7 items passed, 690 s

Before r17, two runs of the crossing and structure groups on the routed
block of the flow had shown three faults, fixed before r17: a net and a
buffer of the macro clock taps with one name, which the netlist reader
refused; the raw resets reaching hundreds of registers through a consensus
term that synthesis had folded into the ``test_mode`` bypass of the reset
synchronizers; and the first stage of the fabric synchronizer feeding the
AHB slave's held-transfer flag.

Diagnosis
---------

Chain 7 ended on the first stage of the in-reset flag's synchronizer. The
stitch script swapped a first stage at a chain's end with its neighbour, but
the synchronizers stand side by side, so the neighbour was a first stage too.
The testbench held ``scan_out`` at 0 in functional mode, which holds for the
RTL only: after stitching, each scan output shows the last flop of its chain.

Fix
---

The stitch script now moves the nearest flop that is no first stage to the
chain's end, and the crossing entry for the fabric register at the end of the
last chain names the fabric unit. The testbench no longer checks
``scan_out`` in functional mode, and the interface says that its value is not
defined there.

r18 rebuilt the flow from commit c38294d with the stitch fix (6c8370a) and
repeated the groups that the changes touch. Chain 7 now ends on the second
stage of the error flag's synchronizer.

.. list-table::
   :header-rows: 1

   * - check
     - r17
     - r18
   * - crossings
     - 4 of 7
     - 7 of 7
   * - structure
     - 7 of 7
     - 7 of 7
   * - routed setup at SS (flow timing)
     -
     - +36.9 ps
   * - core insertion at SS / TT / FF (flow)
     -
     - 286 / 210 / 168 ps
   * - SLVT share
     -
     - 1.1 %
   * - synthesized cells
     -
     - 55,824 (13,561 registers)

Power, IR drop and gate-level simulation of the routed netlist had not
finished again when this record was written; their rows stay open.
