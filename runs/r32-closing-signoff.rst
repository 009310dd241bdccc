r32 and r33: closing sign-off and release run of 1.0
====================================================

r32 ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
checkout of commit e182cb7, with an empty ``build/``. The target rebuilt the
flow from synthesis to the routed hold ECO stage and the GDS, ran the whole
sign-off and then the project's own checks, and exited 0. r33 then ran
``signoff run signoff/belfry_cpd.toml --release --out build/signoff-release
-j 8`` on the same build. The RTL is that of the freeze (ddc67d1), and the
flow that of r31 (routed hold ECO at FF to 14 ps).

Sign-off, r32
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 615 s
   PASS  bench        16 of 16 items passed, 777 s
   PASS  ir           2 of 2 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1392 s
   PASS  mutants      2 of 2 items passed, 1698 s
   PASS  gatesim      24 of 24 items passed, 1824 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_rows_per_kcycle=1000 bench_boundary_rows_per_kcycle=1000 synth_cells=55878
     die_area_um2=36069 core_area_um2=34415 cell_area_um2=13453 wire_length_um=5.2332e+05
     power_mw=84.377 period_ns=0.909 setup_slack_ns=0.038013 hold_slack_ns=0.016
   SIGNOFF PASS belfry_cpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run, r33
----------------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1825 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS belfry_cpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open: the record group compared the
figures that r32 wrote to ``runs/signoff.csv`` with the run's own and passed
all 17 items, and every other group passed as in r32. The release run
adds nothing to ``signoff/pending``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r28 (1791784)
     - r32 (e182cb7)
   * - worst setup slack, SS
     - +38.4 ps
     - +38.0 ps
   * - worst hold slack, FF, func / shift
     - +7.8 ps, worst of both modes
     - +16.8 ps / +22.8 ps
   * - worst hold slack, SS and TT
     -
     - +44.4 and +33.7 ps (func), +44.7 and +35.2 ps (shift)
   * - static IR drop VDD / VSS
     - 1.79 % / 1.62 %
     - 1.80 % / 1.62 %
   * - total power (workload, TT)
     - 83.9 mW
     - 84.4 mW (41.4 mW with the macros at the estimates)
   * - cell area, instances with fill
     - 13,369 um2, 215,331
     - 13,453 um2, 217,322
   * - clock skew, port register skew, worst clock slew
     - 30.3 ps, 8.5 ps, 24.6 ps
     - 31.2 ps, 8.7 ps, 24.7 ps
   * - ``core_clk`` mean insertion SS / TT / FF (clock stages)
     - 285.8 ps at SS
     - 286.0 / 211.0 / 168.8 ps
   * - stage budget, latest gated path at SS
     - missed by stage, 300.2 of 305.2 ps
     - met, 301.1 of 348.8 ps
   * - mutants, all modules and control
     - 26 of 30, 14 of 20 (run so-mut, 301590c)
     - 27 of 30, 15 of 20
   * - bench simulation time (twelve runs)
     -
     - 23.6 s
   * - gate-level runs of the last bench run (routed netlist)
     -
     - 584 to 615 s each

The worst hold path at FF is now an AHB input, ``ahb_haddr[3]`` into
``u_control.held_address_q[1]`` at 16.8 ps, and no longer the ``scan_in[5]``
path into a crossbar bus register that r28 ended on at 7.8 ps. The records
r32-worst-paths and r32-macro-power in this folder are generated from the r32 reports.

Project checks, r32
-------------------

``make own-checks`` after the sign-off: scan shift passes on all eight chains
(1,695 or 1,694 flops, one lockup latch on chain 7); the four-state reset
check passes on the RTL and the routed netlist, and both self-tests fail
their broken copies as they must; the clock stage check passes at SS, TT
and FF (registers seven or eight levels below the root, latest gated path
301.1 of 348.8 ps at SS, least macro lead 50.4 ps at FF); SLVT 0.4 % of
instances; utilization 67.4 % of the core routed, without fill; the clock
trunk check passes (53.1 um of pin stubs on M2 to M4, the rest on M5 to M7).

Hand-off
--------

``make handoff HANDOFF_BUILD="r32 (commit e182cb7), make signoff"`` on the
r32 build built the views and gathered the hand-off folder: 48 files in the
manifest, none missing or empty. The abstract check passes, and the view
check passes at SS and at FF (1,214 port checks each, 618 listed with their
cause), with its self-test failing the shifted view at ``pg_tdata[32]``.
The excerpts are in ``runs/handoff/``.
