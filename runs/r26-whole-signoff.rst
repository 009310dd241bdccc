r26: whole sign-off of the strengthened grid
============================================

r26 ran ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a clean checkout of
commit ad16301 with 8 threads: a clean rebuild to GDS, the whole sign-off and
the project's own checks. The RTL is that of the freeze (ddc67d1). Against
r21 it carries the port buffer fix, the strengthened power grid and bump
plan, the earlier macro clock taps and the bench that catches 26 of 30
mutants. Run r25 started the same target on commit b667e07 and was stopped
once its layout showed bank 3's clock pins 36.5 ps ahead of the registers at
FF, short of 40 ps.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1125 s
   PASS  slack        36 of 36 items passed, 1129 s
   PASS  power        4 of 4 items passed, 2181 s
   FAIL  ir           0 of 2 items passed, 2395 s
           fail drop/VDD: 2.2079 % (at most 2), 15.5 mV at macro_clock_tap_5_2 (77.274, 153.09)
           fail drop/VSS: 2.1717 % (at most 2), 15.2 mV at g_bank[3].u_bank.u_ram.u_macro (215.806, 21.456)
   PASS  drc          3 of 3 items passed, 2482 s
   PASS  mutants      2 of 2 items passed, 2745 s
   SIGNOFF FAIL belfry_cpd (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The groups lock, size, design, placement, grid, structure, equiv, crossings,
lvs, coverage, rtl, bench, macros, parasitics, corners, gatesim, routing,
exceptions, constrained, clocks, sdc and goals passed as well.

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (ddc67d1)
     - r26 (ad16301)
   * - worst setup slack, SS
     - +41.6 ps
     - +38.5 ps
   * - worst hold slack, FF
     - +9.0 ps
     - +6.9 ps
   * - clock skew, port register skew
     -
     - 30.2 ps, 8.7 ps
   * - core_clk mean arrival SS / TT / FF
     -
     - 287.6 / 212.8 / 170.7 ps
   * - total power (workload, TT)
     - 87.6 mW
     - 83.9 mW
   * - static IR drop VDD / VSS
     - 16.97 % / not measured
     - 2.21 % / 2.17 %
   * - average IR drop VDD / VSS
     - 37.1 mV / not measured
     - 2.7 mV / 3.0 mV
   * - mutants all modules / control
     - 80.0 % / 70.0 %
     - 86.7 % / 70.0 %
   * - coverage lines / branches
     - pass
     - 99.0 % / 98.6 %
   * - cell area
     - 13,314 um2
     - 13,369 um2
   * - DRC violations (77 of 384 windows)
     - 0
     - 0

The power group splits the 83.9 mW into 61.9 mW of macros (the estimates of
the SRAM and bank views), 10.6 mW sequential, 6.1 mW clock and 5.3 mW
combinational, with 1.4 mW of leakage at TT.

Project checks
--------------

.. code-block:: text

   scan_shift: 8 chains of 1,694 or 1,695 flops, one lockup latch, every chain passes
   reset_check: PASS (RTL and routed netlist; self-tests fail on broken copies)
   check_insertion: slow: 13394 registers, mean 285.4 ps, latest 300.8 ps, earliest 272.2 ps
   check_insertion: typical: 13394 registers, mean 210.5 ps, latest 221.9 ps, earliest 200.2 ps
   check_insertion: fast: 13394 registers, mean 168.4 ps, latest 177.7 ps, earliest 159.4 ps
   check_insertion: fast: 10 macro clock pins lead the mean register by 50.3 to 83.3 ps
   check_insertion: FAIL slow: the built tree misses the stage budget
   check_vt: 215336 instances, 902 SLVT (0.4 %), 214424 LVT, 10 macros and others
   check_utilization: utilization 67.1 %
   report_clock_trunk: M2 14.3 um, M3 6.8 um, M4 24.3 um (pin stubs), M5 1477.2 um, M6 5085.6 um, M7 4761.3 um: PASS

The stage budget at SS for the latest gated leaf, built against budget with
the derate: root 37.1 and 38.2 ps, trunk 76.0 and 65.4, branch to the gate
69.7 and 43.6, clock gate 17.9 and 54.5, leaf buffers 100.0 and 76.3, leaf
wire 0.1 and 27.3, total 300.8 and 305.2.

Open
----

The IR drop is 0.2 points over the limit on each rail, at two kinds of
spot. The VDD spot is the row of macro clock tap buffers at the top of the
channel between lanes 2 and 3 (15.5 mV), which the nearest M8 strap
(y = 149.66 um) feeds through 3.4 um of 0.12 um M5, 25 um north of the top
VDD pad row. The other spots are the four banks: their supply nodes read
10.8 to 15.2 mV on both rails whatever their distance to a pad, while the
2.5 mW lane SRAMs read 4.6 to 6.3 mV. That points to the banks' own
connection from their M4 pins to the M5 straps rather than to the mesh. The
next fixes are denser straps over the banks and a shorter M5 run to the top
row; they were not tried in this run.

The clock tree's stage budget is missed in the trunk, the branch and the
leaf buffers while the total holds.
