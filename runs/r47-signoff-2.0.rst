r47 and r48: sign-off and release run of 2.0
=============================================

r47 ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
checkout of commit e57c7ff, with an empty ``build/``. The target rebuilt the
flow from synthesis to the slew stage and the GDS, ran the whole sign-off
and then the project's own checks, and exited 0 after 45 min 32 s. The
checkout then moved beside the project's lock folder, and r48 ran
``signoff run signoff/belfry_cpd.toml --release --out build/signoff-release
-j 8`` on the same build. ``make views``, ``make handoff`` and ``make
picture`` ran on the same build, and ``make boundary-sweep`` on the same RTL.

Views and hand-off
------------------

.. code-block:: text

   check_abstract: belfry_cpd 231.120 x 156.060 um, 639 pins; pass
   compare_abstract: PASS, outline, origin and every signal pin's layer, shape, edge and order unchanged
   check_views: SS: pass, 1214 port checks, 0 unexplained differences, 618 listed with their cause
   check_views: FF: pass, 1214 port checks, 0 unexplained differences, 618 listed with their cause
   handoff: 49 files in the manifest, 0 missing or empty

Sign-off, r47
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 221 s
   PASS  electrical   13 of 13 items passed, 217 s
   PASS  clocks       16 of 16 items passed, 767 s
   PASS  bench        16 of 16 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 1967 s
   PASS  ir           2 of 2 items passed, 2020 s
   PASS  mutants      2 of 2 items passed, 2362 s
   PASS  gatesim      24 of 24 items passed, 2517 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_rows_per_kcycle=1000 bench_boundary_rows_per_kcycle=1000 synth_cells=58196
     die_area_um2=36069 core_area_um2=34415 cell_area_um2=13760 wire_length_um=5.3534e+05
     power_mw=84.388 period_ns=0.909 setup_slack_ns=0.03573 hold_slack_ns=0.01844
   SIGNOFF PASS belfry_cpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout had no lock folder beside it, so the lock group had
nothing to compare in r47. It passed in r48.

Release run, r48
----------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed, 2576 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS belfry_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open. The lock group found the project's
limits equal to the locked ones, the record group compared the run's
figures with those that r47 wrote to ``runs/signoff.csv`` and passed all 17
items, and every other group passed as in r47. The run took 43 min 3 s.

Project checks, r47
-------------------

.. code-block:: text

   scan_shift: 13581 flops on the chains, 72 spare flops off them
   scan_shift: PASS
   reset_check: PASS                                   (RTL and routed netlist, self-tests fail as they must)
   check_insertion: slow: 13490 registers, mean 282.3 ps, latest 304.3 ps, earliest 270.1 ps
   check_insertion: slow: mean -3.7 ps from the released 286.0 ps
   check_insertion: fast: mean -4.0 ps from the released 168.8 ps
   check_insertion: fast: 10 macro clock pins lead the mean register by 45.3 to 78.4 ps
   check_insertion: PASS
   compare_abstract: PASS, outline, origin and every signal pin's layer, shape, edge and order unchanged
   check_vt: 105058 logic instances, 954 SLVT (0.9 %), 104104 LVT; not counted: 756 spare, 116584 tap, fill and decap, 10 macros
   check_utilization: core 226.800 x 151.740 um (aspect 1.495), cells and macros 23487.7 um2, utilization 68.2 %
   check_spares: 756 spare cells placed, 756 in the later layout, in 36 groups; 0 removed, 0 resized, 0 added
   report_clock_trunk: M2 16.2 um, M3 7.2 um, M4 35.7 um, M5 1686.8 um, M6 4972.5 um, M7 4926.0 um; PASS

The eight chains hold 1,697 or 1,698 flops each, with one lockup latch, and
the scan shift simulation passes through all of them.

Boundary sweep of the released RTL
----------------------------------

.. code-block:: text

   boundary_sweep: current: rows 652683, cycles 652683, 1000 rows per 1000 cycles (1000.00; FIGURE boundary_sweep_rows_per_kcycle 1000), 0 cycles lost
   boundary_sweep: current: sweep passes: 512, 0 lost cycles, 0 cycles in all
   boundary_sweep: current: trial sets: 260 (60 mixed, 200 hybrid), 0 lost cycles (0 mixed, 0 hybrid), 0 cycles in all
   boundary_sweep: release_1.0: rows 652683, cycles 652723, 999 rows per 1000 cycles (999.94; FIGURE boundary_sweep_rows_per_kcycle 999), 40 cycles lost

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, r32 (e182cb7)
     - 2.0, r47 (e57c7ff)
   * - worst setup slack, SS
     - +38.0 ps
     - +35.7 ps
   * - worst hold slack, FF, func / shift
     - +16.8 / +22.8 ps
     - +18.4 / +22.1 ps
   * - mean core insertion, SS / TT / FF (``make clock-stages``)
     - 286.0 / 211.0 / 168.8 ps
     - 282.3 / 207.1 / 164.8 ps
   * - latest core insertion, SS / TT / FF
     - 301.1 / 222.3 / 178.2 ps
     - 304.3 / 222.5 / 177.7 ps
   * - mean ``hclk`` insertion, SS / TT / FF
     - 163.8 / 122.8 / 99.6 ps
     - 140.0 / 104.5 / 84.8 ps
   * - least macro lead, FF
     - 50.4 ps
     - 45.3 ps
   * - clock skew, port register skew, worst clock slew
     - 31.2 ps, 8.7 ps, 24.7 ps
     - 34.6 ps, 11.2 ps, 23.5 ps
   * - static IR drop, worst rail
     - 1.80 %
     - 1.60 %
   * - power at TT, workload
     - 84.4 mW
     - 84.4 mW
   * - synthesis cells, registers
     - 55,878, 13,561
     - 58,196, 13,585
   * - SLVT share of logic instances
     - 0.4 %
     - 0.9 %
   * - spare cells
     - none
     - 756 in 36 groups
   * - boundary rows per 1000 cycles, boundary run / full sweep
     - 997 (r34) / 999 (r41)
     - 1000 / 1000
   * - mutants all / control, lines, branches
     - 27/30, 15/20, 99.0 %, 98.6 %
     - 27/30, 17/20, 99.0 %, 98.6 %

The worst setup path at SS runs from ``pg_tvalid`` to the ingress skid
register ``u_ingress.spare_dest_q[0]``, on the specification's port budget,
as in 1.0. The worst hold path at FF is on ``hclk``, from ``ahb_haddr[6]``
to ``u_control.held_address_q[4]`` (+18.4 ps); the worst on ``core_clk`` has
22.1 ps. The record r47-worst-paths gives the five worst of each group, and
r47-macro-power the power by macro.

The mean ``hclk`` insertion moved 23.8 ps earlier at SS. The fabric clock's
ports are budgeted at 1.25 ns, and the chip balances only ``core_clk``
against the block (integration notes, "Clocks").
