r54 to r56: layouts of release 3.0
==================================

Release 3.0 changes the RTL of the page ingress (record r53), so the block
is laid out again from synthesis inside 1.0's outline and pins, with the
floorplan, macro places, clock tree settings and spare cells of 2.0. Three
layouts were made with ``make final THREADS=8``, each from a clean flow.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - setup at SS
     - hold at FF, func and shift
     - utilization
     - logic instances
   * - r54
     - first form of the fix, a register and multiplexer per lane (not
       committed), on the flow of 2.1
     - +63.5 ps
     - +15.7 ps func
     - 72.1 %
     - 117,001
   * - r55
     - 1baced1, the shared bus, on the flow of 2.1
     - +25.0 ps
     - +17.5 ps func, -3.2 ps shift
     - 70.3 %
     - 109,751
   * - r56
     - 18087aa, with the routed shift ECO and a scan hold margin of 16 ps
     - +45.9 ps
     - +14.3 ps func, +14.3 ps shift
     - 68.0 %
     - 99,948

The figures are the flow's own, on its extraction. The project's limit on
utilization is 70 %.

r54: a bus for every lane
-------------------------

The first form gave each lane its own 256-bit bus, driven from four entries
through a multiplexer per lane. Synthesis estimated 18,268 um2 (17,763 for
2.1's RTL), but the routed block held 30,470 hold buffers and 23,207 repair
buffers. Counted by the register that each hold buffer feeds, 2,004 served
the scan inputs of the new entries and 1,431 the data inputs of the input
register, which had moved behind a clock gate, so the port's paths of zero
input delay needed delay against a later capture clock. The second form
keeps one shared bus, as in 2.1, and an ungated input register.

r55: shift hold after routing
-----------------------------

With the shared bus the block held 70.3 % of the core, and the flow's shift
report at FF ended at -3.2 ps:

.. code-block:: text

   Startpoint: u_control.g_table[4].column_q[0]$_DFF_P_ (clocked by hclk)
   Endpoint: u_control.shadow_q[44]$_DFF_P_ (clocked by core_clk)
     79.8   79.8   clock network delay (propagated)
    188.4  188.4   clock network delay (propagated)
            -3.2   slack (VIOLATED)

In shift both clocks come in phase, and the hclk tree is about 110 ps
shorter than the core tree at FF. The scan hold stage repairs these paths
on the placement estimate with a 25 ps margin that was meant to cover what
routing takes, and no later stage repaired shift hold. Here routing took
28 ps from one such path. The flow now has a routed shift hold ECO
(``flow/scan_eco.tcl``, stage ``scan_eco``) after the functional one, with
the same 14 ps margin on the extracted layout, in a session of its own so
that the shift constraints are not read on top of the functional ones. With
the routed repair in place, the scan hold stage takes the functional margin
of 16 ps.

r56: the layout of 3.0
----------------------

The routed shift ECO found nothing below its margin on r56, whose worst
shift hold is +14.3 ps at FF. The smaller scan margin cut the hold buffers
to 18,882 (2.0 held 25,217) and the utilization to 68.0 %, below 2.1's
68.2 %. The repair buffers number 20,663 and the clock buffers 1,151. The
layout went on to the whole sign-off (r57).
