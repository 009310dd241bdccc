r05: early sign-off of the first placement
==========================================

The first placed DEF (r04) went through ``signoff run --early`` with both
modes, ``func`` and ``shift``, read from ``constraints/``. It took six
minutes. Lock, placement (taps), exceptions and constrained passed; the
SDC check failed on ports that no limit names:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.45] ns as written at SS)
   fail driver/func: core_clk, core_rst_n, hclk and 9 more: driven by BUFx4_ASAP7_75t_L,
        and no [[timing.port]] gives its driver
   fail input_delay/shift: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2] and 297 more: no
        [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

Diagnosis
---------

The limits name only the functional budgets of ``pg_*``, ``row_*`` and
``ahb_*``. The constraints also give the scan ports a budget in the
functional mode, every port a 2 ns budget in scan shift, and every input,
clocks and resets too, the driver of the budgets. These are implementation
choices, so their limits go into the project's sign-off configuration, not
into the locked file.

Fix
---

The sign-off configuration needs the two modes and port entries for the scan
ports in ``func``, for all ports in ``shift``, and a driver and load for the
rest. No constraint changed.

.. list-table::
   :header-rows: 1

   * - check
     - r05
   * - lock, placement, exceptions, constrained
     - pass (19 of 19 constrained items)
   * - sdc
     - 15 of 23 items; the 8 misses are the port entries above
   * - exceptions matched, endpoints
     - 12 exceptions, 1,438 of 79,451 endpoints

Not checked here: slack, clocks and everything after routing, which the early
run leaves out.
