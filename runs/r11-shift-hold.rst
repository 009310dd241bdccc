r11: hold in scan shift
=======================

The routed block met every functional check, and the first timing of the
scan shift mode on the routed wires failed hold.

.. code-block:: text

   shift_slow_timing.txt: core_clk_hold_wns_ps -135.7  core_clk_hold_tns_ps -13472.0
   shift_fast_timing.txt: core_clk_hold_wns_ps -84.2   core_clk_hold_tns_ps -9279.1

   Startpoint: u_control.g_table[4].column_q[7]$_DFF_P_ (clocked by hclk)
   Endpoint: u_control.shadow_q[51]$_DFF_P_ (clocked by core_clk)
    135.3  135.3   clock network delay (propagated)
    317.3  317.3   clock network delay (propagated)
   -135.7   slack (VIOLATED)

Diagnosis
---------

In shift both clocks come from the tester in phase and are timed together,
so the paths from the schema table (hclk) into the core's shadow and
handshake registers get a hold check, which the functional mode drops on the
crossing. The hclk tree is about 150 ps shorter than the core tree, and the
scan flops' Liberty checks hold on D whatever the scan enable holds. 127
endpoints failed, all from hclk registers into core registers.

Fix
---

A hold repair in the shift constraints at FF follows the functional hold
repair. It adds 959 buffers on those crossing paths, whose setup is bounded
by the crossing's 909 ps limit and keeps ample room.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - shift hold at SS
     - -135.7 ps
     - +15.6 ps
   * - shift hold at FF
     - -84.2 ps
     - +3.1 ps
   * - functional hold at FF
     - +3.9 ps
     - +3.1 ps
   * - functional setup at SS
     - +71.9 ps
     - +71.7 ps

Not checked: the chains are not shifted in simulation here, and the two
clocks' trees are not balanced against each other, which a tester that
skews them would need.
