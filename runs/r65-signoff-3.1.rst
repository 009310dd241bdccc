r65 and r66: sign-off and release run of 3.1
=============================================

r65 ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
checkout of commit 52fa3bd beside the project's lock folder, with an empty
``build/``. The target rebuilt the flow from synthesis to the slew stage and
the GDS, ran the whole sign-off and then the project's own checks, and
exited 0 after 54 min 1 s. Its figures went into ``runs/signoff.csv``
(commit 2c1491d). r66 then ran ``signoff run signoff/belfry_cpd.toml
--release -j 8 --out build/signoff-release`` on the same build from a
checkout of 2c1491d, whose flow inputs equal 52fa3bd's. ``make handoff
THREADS=8`` (with the views), ``make picture`` and the worst-path and macro
power scripts ran on the r65 build. ``make boundary-sweep`` ran on the same
RTL in a working copy at commit 2e57da0, whose RTL and bench equal
52fa3bd's.

Sign-off, r65
-------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 254 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 561 s
   PASS  bench        16 of 16 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 2194 s
   PASS  mutants      2 of 2 items passed, 2789 s
   PASS  gatesim      24 of 24 items passed, 3016 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS belfry_cpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r65
   * - setup slack at SS, func
     - +28.6 ps, ``g_lane[1].u_lane.u_decoder.page[0]`` to ``confined``
       (record r65-worst-paths)
   * - hold slack at FF, func and shift
     - +14.1 ps, ``u_ingress.entry_data_q[694]`` to the scan input of
       ``entry_data_q[679]``
   * - hold slack at SS and TT
     - +29.4 ps and +22.9 ps
   * - ``hclk`` setup slack at SS, hold slack at FF
     - +462.2 ps, +15.6 ps
   * - worst data slew at SS, clock slew
     - 60.8 ps, 24.7 ps
   * - static IR drop, VDD / VSS
     - 1.66 % (11.6 mV at ``macro_clock_tap_6_2``) / 1.61 %
   * - power at TT, workload
     - 83.4 mW; 21.5 mW in the standard cells, so 40.5 mW with the macros at
       the specification's estimates (record r65-macro-power)
   * - cells at synthesis, registers, placed cells, cell area
     - 58,850, 14,368, 102,681, 13,860 um2
   * - wire length, router violations, DRC on 77 of 384 windows
     - 551,123 um, 0, 0
   * - mutants, all / control; coverage, lines / branches
     - 27 of 30, 15 of 20; 99.3 % / 98.9 %
   * - rows per 1000 cycles, workload / boundary run
     - 1000 / 1000 (225,736 rows over 26 classes)
   * - twelve RTL bench runs
     - 31.3 s

The gate-level runs passed all twelve bench runs on the synthesized and the
routed netlist (24 of 24), the class of pages streamed whole into their
latest edge and the beat rotation cases among them. The mutants check drew
the mutants of record "Mutant survivors of the RTL freeze", section Release
3.1, with the same survivors.

Project checks, r65
-------------------

.. code-block:: text

   scan_shift: 14364 flops on the chains, 72 spare flops off them
   scan_shift: PASS                                     (8 chains of 1795 or 1796 flops, one lockup latch)
   reset_check: PASS                                    (RTL and routed netlist, self-tests fail as they must)
   check_insertion: slow: 14273 registers, mean 281.2 ps, latest 298.0 ps, earliest 263.7 ps
   check_insertion: slow: mean -4.8 ps from the released 286.0 ps
   check_insertion: typical: 14273 registers, mean 209.4 ps, latest 223.2 ps, earliest 195.7 ps
   check_insertion: fast: 14273 registers, mean 169.5 ps, latest 182.3 ps, earliest 157.4 ps
   check_insertion: fast: mean +0.7 ps from the released 168.8 ps
   check_insertion: fast: 10 macro clock pins lead the mean register by 49.3 to 84.3 ps
   check_insertion: PASS
   compare_abstract: PASS, outline, origin and every signal pin's layer, shape, edge and order unchanged
   check_vt: 101925 logic instances, 724 SLVT (0.7 %), 101201 LVT; not counted: 756 spare, 112057 tap, fill and decap, 10 macros
   check_utilization: core 226.800 x 151.740 um (aspect 1.495), cells and macros 23587.7 um2, utilization 68.5 %
   check_spares: 756 spare cells placed, 756 in the later layout, in 36 groups; 0 removed, 0 resized, 0 added
   report_clock_trunk: M2 15.7 um, M3 7.3 um, M4 35.6 um, M5 1219.5 um, M6 5834.8 um, M7 6825.0 um; PASS

The stage budget of the latest gated path is in record r61-layout-3.1
(r64 and r65 build the same tree). The mean ``core_clk`` insertion moved
10.3 ps earlier than 3.0's at SS and 2.3 ps at FF, and stays within 10 ps
of 1.0's, which the chip balanced against. The ``hclk`` mean is 160.5 /
120.5 / 98.1 ps at SS / TT / FF.

Boundary sweep of the released RTL
----------------------------------

.. code-block:: text

   boundary_sweep: current: rows 652683, cycles 652683, 1000 rows per 1000 cycles (1000.00; FIGURE boundary_sweep_rows_per_kcycle 1000), 0 cycles lost
   boundary_sweep: current: sweep passes: 512, 0 lost cycles, 0 cycles in all
   boundary_sweep: current: trial sets: 260 (60 mixed, 200 hybrid), 0 lost cycles (0 mixed, 0 hybrid), 0 cycles in all
   boundary_sweep: release_1.0: rows 652683, cycles 652723, 999 rows per 1000 cycles (999.94; FIGURE boundary_sweep_rows_per_kcycle 999), 40 cycles lost

Views and hand-off
------------------

.. code-block:: text

   check_abstract: belfry_cpd 231.120 x 156.060 um, 639 pins; pass
   compare_abstract: PASS, outline, origin and every signal pin's layer, shape, edge and order unchanged
   check_views: SS: pass, 1214 port checks, 0 unexplained differences, 618 listed with their cause
   check_views: FF: pass, 1214 port checks, 0 unexplained differences, 618 listed with their cause
   check_views: self-test: the shifted view fails at pg_tdata[111] ... ok
   check_views: self-test: the shifted view fails at pg_tdata[142] ... ok
   handoff: 49 files in the manifest, 0 missing or empty

The listed differences reach 29.6 ps at SS and 17.2 ps at FF, all on the
view's side (``runs/handoff-3.1/view_check.txt``).

Release run, r66
----------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3016 s
   PASS  gatesim      24 of 24 items passed, 3020 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS belfry_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open. The lock group found the project's
limits and locked bench files equal to the locked ones, the record group
compared the run's figures with those that r65 wrote to
``runs/signoff.csv`` and passed all 17 items, and every other group passed
as in r65. The run exited 0 after 50 min 31 s.

Not checked
-----------

The sign-off draws 77 of the 384 DRC windows. The macros' timing and power
are typical-only estimates. Stuck-at coverage, device-level LVS and glitch
power are not computed.
