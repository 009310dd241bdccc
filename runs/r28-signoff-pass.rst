r28: whole sign-off passes
==========================

r28 ran ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean checkout of
commit 1791784 with 8 threads. The RTL is that of the freeze (ddc67d1).
Against r26 the core M5 straps are 0.216 um wide rather than 0.12, and the
bank straps stand every 1 um rather than 2. Trial r27 (the same settings on
the flow of ba301ae) had read 1.79 % and 1.62 %, and r28 repeated the
figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 889 s
   PASS  ir           2 of 2 items passed, 2177 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  mutants      2 of 2 items passed, 2983 s
   figures: ... power_mw=83.885 period_ns=0.909 setup_slack_ns=0.038393 hold_slack_ns=0.007794 ...
   SIGNOFF PASS belfry_cpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r26 (ad16301)
     - r28 (1791784)
   * - static IR drop VDD / VSS
     - 2.21 % / 2.17 %
     - 1.79 % / 1.62 %
   * - worst drop spot VDD / VSS
     - tap row, 15.5 mV / bank 3, 15.2 mV
     - tap row, 12.5 mV / bank 3, 11.3 mV
   * - worst setup slack, SS
     - +38.5 ps
     - +38.4 ps
   * - worst hold slack, FF
     - +6.9 ps
     - +7.8 ps
   * - core_clk mean arrival SS / TT / FF
     - 287.6 / 212.8 / 170.7 ps
     - 287.4 / 212.5 / 170.4 ps
   * - clock skew, port register skew
     - 30.2 ps, 8.7 ps
     - 30.3 ps, 8.5 ps
   * - total power (workload, TT)
     - 83.9 mW
     - 83.9 mW
   * - M5 wire (routing)
     -
     - 86,106 um

The project's checks on r28: scan shift passes on all eight chains, the
four-state reset check passes on the RTL and the routed netlist, SLVT is
0.4 %, utilization 67.1 %, the clock trunk check passes (52.8 um of pin stubs
on M2 to M4), insertion is within 350 ps at every corner and the least macro
tap lead at FF is 50.4 ps. The stage budget at SS fails: trunk 76.3 against
65.4 ps, branch 69.4 against 43.6 and leaf buffers 97.7 against 76.3, while
the total is 300.2 against 305.2. It is the one open item.
