r57 and r58: sign-off and release run of 3.0
=============================================

r57 ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
checkout of commit 18087aa beside the project's lock folder, with an empty
``build/``. The target rebuilt the flow from synthesis to the slew stage and
the GDS, ran the whole sign-off and then the project's own checks, and
exited 0 after 55 min 29 s. Its figures went into ``runs/signoff.csv``
(commit 7235a0d). r58 then ran ``signoff run signoff/belfry_cpd.toml
--release -j 8 --out build/signoff-release`` on the same build from a
checkout of 7235a0d, whose flow inputs equal 18087aa's. ``make handoff
THREADS=8`` (with the views), ``make picture`` and the worst-path and
macro power scripts ran on the r57 build, and ``make boundary-sweep`` on the
same RTL.

Sign-off, r57
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 597 s
   PASS  electrical   13 of 13 items passed, 702 s
   PASS  slack        36 of 36 items passed, 704 s
   PASS  bench        16 of 16 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1759 s
   PASS  clocks       16 of 16 items passed, 2122 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  mutants      2 of 2 items passed, 2813 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belfry_cpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r57
   * - setup slack at SS, func
     - +47.4 ps, ``pg_tvalid`` to ``u_ingress.head_data_q[176]`` (port budget
       360 ps, then the enable tree of the input register)
   * - hold slack at FF, func and shift
     - +14.0 ps, ``u_crossbar.g_bus[4].lane_bus_q[58]`` to the scan input of
       ``lane_bus_q[60]``
   * - hold slack at SS and TT
     - +36.1 ps and +23.2 ps
   * - ``hclk`` setup slack at SS, hold slack at FF
     - +509.8 ps, +14.7 ps (record r57-worst-paths)
   * - worst data slew at SS, clock slew at TT
     - 55.6 ps, 23.7 ps
   * - static IR drop, VDD / VSS
     - 1.83 % (12.8 mV at ``macro_clock_tap_4_2``) / 1.61 %
   * - power at TT, workload
     - 83.3 mW; 21.4 mW in the standard cells, so 40.4 mW with the macros at
       the specification's estimates (record r57-macro-power)
   * - cells at synthesis, registers, placed cells, cell area
     - 58,932, 14,404, 100,704, 13,673 um2
   * - wire length, router violations, DRC on 77 of 384 windows
     - 532,804 um, 0, 0
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30, 16 of 20; 99.1 % / 98.7 %
   * - rows per 1000 cycles, workload / boundary run
     - 1000 / 1000 (208,361 rows over 25 classes)

The gate-level runs passed all twelve bench runs on the synthesized and the
routed netlist from three random starts and from ones (24 of 24), the apply
sweep and the new boundary class among them.

Project checks, r57
-------------------

.. code-block:: text

   scan_shift: 14400 flops on the chains, 72 spare flops off them
   scan_shift: PASS                                     (8 chains of 1800 flops, one lockup latch)
   reset_check: PASS                                    (RTL and routed netlist, self-tests fail as they must)
   check_insertion: slow: 14309 registers, mean 291.5 ps, latest 315.3 ps, earliest 276.6 ps
   check_insertion: slow: mean +5.5 ps from the released 286.0 ps
   check_insertion: fast: 14309 registers, mean 171.8 ps, latest 186.5 ps, earliest 161.7 ps
   check_insertion: fast: mean +3.0 ps from the released 168.8 ps
   check_insertion: fast: 10 macro clock pins lead the mean register by 49.3 to 79.1 ps
   check_insertion: PASS
   compare_abstract: PASS, outline, origin and every signal pin's layer, shape, edge and order unchanged
   check_vt: 99948 logic instances, 904 SLVT (0.9 %), 99044 LVT; not counted: 756 spare, 116434 tap, fill and decap, 10 macros
   check_utilization: core 226.800 x 151.740 um (aspect 1.495), cells and macros 23400.5 um2, utilization 68.0 %
   check_spares: 756 spare cells placed, 756 in the later layout, in 36 groups; 0 removed, 0 resized, 0 added
   report_clock_trunk: M2 16.9 um, M3 7.7 um, M4 38.2 um, M5 1448.0 um, M6 5625.5 um, M7 5866.6 um; PASS

The mean ``core_clk`` insertion moved 9.2 ps later than 2.1's at SS and 7.0
ps at FF, and stays within 10 ps of 1.0's, which the chip balanced against.
The ``hclk`` mean is 151.6 / 110.8 / 87.9 ps at SS / TT / FF.

Views and hand-off
------------------

.. code-block:: text

   check_abstract: belfry_cpd 231.120 x 156.060 um, 639 pins; pass
   compare_abstract: PASS, outline, origin and every signal pin's layer, shape, edge and order unchanged
   check_views: SS: pass, 1214 port checks, 0 unexplained differences, 618 listed with their cause
   check_views: FF: pass, 1214 port checks, 0 unexplained differences, 618 listed with their cause
   check_views: self-test: the shifted view fails at pg_tdata[228] ... ok
   handoff: 49 files in the manifest, 0 missing or empty

The listed differences reach 35.2 ps at SS and 19.5 ps at FF, all on the
view's side (``runs/handoff-3.0/view_check.txt``).

Boundary sweep of the released RTL
----------------------------------

.. code-block:: text

   boundary_sweep: current: rows 652683, cycles 652683, 1000 rows per 1000 cycles (1000.00; FIGURE boundary_sweep_rows_per_kcycle 1000), 0 cycles lost
   boundary_sweep: current: sweep passes: 512, 0 lost cycles, 0 cycles in all
   boundary_sweep: current: trial sets: 260 (60 mixed, 200 hybrid), 0 lost cycles (0 mixed, 0 hybrid), 0 cycles in all
   boundary_sweep: release_1.0: rows 652683, cycles 652723, 999 rows per 1000 cycles (999.94; FIGURE boundary_sweep_rows_per_kcycle 999), 40 cycles lost

Release run, r58
----------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  bench        16 of 16 items passed, 1866 s
   PASS  mutants      2 of 2 items passed, 2731 s
   PASS  gatesim      24 of 24 items passed, 3092 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS belfry_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open. The lock group found the project's
limits and locked bench files equal to the locked ones, the record group
compared the run's figures with those that r57 wrote to
``runs/signoff.csv`` and passed all 17 items, and every other group passed
as in r57. The run exited 0 after 51 min 41 s.

Not checked
-----------

The sign-off draws 77 of the 384 DRC windows. The macros' timing and power
are typical-only estimates. Stuck-at coverage, device-level LVS and glitch
power are not computed.
