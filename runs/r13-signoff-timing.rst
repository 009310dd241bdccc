r13 to r15: sign-off timing and electrical on the routed block
==============================================================

The routed block of r12 went through the sign-off groups slack, clocks and
electrical, with both modes and parasitics extracted afresh. Slack and
clocks passed. Electrical failed:

.. code-block:: text

   fail slew/func/SS: 660 pins over; worst g_lane[5].u_lane.u_buffer.hold_word[76]$_DFF_P_/SE
        0.2196 ns (at most 0.07)
   fail port_buffers: 122 ports meet logic with no buffer or pad between: ahb_haddr[4],
        ahb_hready, ahb_hsel, ahb_hsize[0], ahb_hsize[2] and 117 more

Diagnosis
---------

Both constraint files hold ``scan_en`` and ``test_mode`` constant, so the
timer gives their nets no slew and the slew repair left ``scan_en`` driving
every SE pin without a buffer tree. The flow also put no buffer on the ports.

Fix
---

Placement buffers every switching port, and the case analysis on
``scan_en`` and ``test_mode`` is lifted for the slew repairs at placement and
after global routing, so ``scan_en`` gets its buffer tree. The next run
passed electrical and missed hold in shift at FF by 1.1 ps on one path from
the schema table into the core shadow, which routing had taken from the
shift hold repair's 10 ps margin. That repair now keeps 25 ps.

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - port buffers and the scan_en tree
     - and 25 ps of shift hold margin (r15)
   * - electrical
     - 6 of 13, 660 pins over the slew limit, 122 ports unbuffered
     - 13 of 13
     - 13 of 13
   * - slack
     - 36 of 36 (setup +74.5 ps, hold +4.4 ps)
     - 35 of 36 (setup +89.6 ps, hold -1.1 ps in shift at FF)
     - 36 of 36 (setup +62.7 ps, hold +10.9 ps)
   * - clocks
     - 16 of 16
     - not run
     - 16 of 16 (insertion 287 ps at SS, skew 29.5 ps, port skew 9.0 ps)

The clocks group took about 20 minutes of each 25-minute run.
