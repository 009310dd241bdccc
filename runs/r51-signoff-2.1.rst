r51 and r52: the sign-off and release run of 2.1
================================================

r51 is ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on a clean
checkout of commit efeb8de beside the project's lock. It rebuilt 2.0,
signed it off with the project's checks, held it to the committed
reference of the taped-out 2.0, made the 2.1 change on its database, and
signed off 2.1 with the same checks on the 2.1 layout. r52 is ``signoff run
signoff/belfry_cpd_eco2.toml --release -j 8`` on the same build, after r51
had recorded the figures of both configurations in ``runs/signoff.csv``.

Result
------

r51 ran from 07:20 to 09:15 UTC (1 h 55 min, exit 0) with 8 threads.

- 2.0: ``SIGNOFF PASS belfry_cpd: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record``. Its project checks all passed:
  scan shift through the eight chains (1,697 or 1,698 flops each), the
  four-state reset check of the RTL and the routed netlist and their
  self-tests, insertion delay (mean 282.3 / 207.1 / 164.8 ps at SS / TT /
  FF, -3.7 and -4.0 ps from 1.0 at SS and FF, least macro lead 45.3 ps at
  FF), the footprint of 1.0 (637 pins), Vt mix (0.9 % SLVT), utilization
  (68.2 %), spare cells (756 in 36 groups) and the clock trunk (59.1 um of
  pin stubs on M2 to M4).
- The reference: ``layout_digest: PASS, 46 rows equal to
  runs/reference-2.0/layout.txt``.
- The change and its masks: ``layout_digest: PASS, masks that change: M2,
  M3, M4, V1, V2, V3``, ``result PASS, 6 masks change``.
- 2.1: ``SIGNOFF PASS belfry_cpd_eco2: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record``. Its project checks all passed on the
  2.1 layout: the same checks as 2.0's, with the 10 used spares counted as
  logic by the Vt check and named by the spare check (0 added, removed or
  resized), the floorplan check (756 spares in 36 groups, none on a chain)
  and the held-wire check (107,135 nets held, 21 touched, 222,408
  components, 639 pins and both supply nets equal to 2.0).
- ``--record`` wrote the 15 figures of ``belfry_cpd_eco2`` to
  ``runs/signoff.csv`` and left those of ``belfry_cpd`` unchanged.

r52 ran from 09:17 to 10:04 UTC (47 min, exit 0): ``SIGNOFF PASS
belfry_cpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels,
faults``. It passed the same 29 groups as r51 and ``record``, which found
every figure of the configuration in ``runs/signoff.csv`` and passed all 17
items; its figures equal r51's (setup +36.4 ps, hold +18.7 ps, 84.389 mW).

After r51, ``make views`` and ``make handoff THREADS=8 HANDOFF_BUILD="r51
(commit efeb8de), make signoff"`` on the same build ended with exit 0: the
abstract written from the 2.1 database holds the same statements as 2.0's,
which the views carry; the footprint check passed (637 pins); the view
check passed at SS and FF (1,214 port checks each, 0 unexplained, 618
listed with their cause); the hand-off folder holds 50 files, none missing
or empty, and its excerpts are in ``runs/handoff-2.1/``.

The rebuilt 2.0 equalled ``runs/reference-2.0/layout.txt`` in all 46 rows,
and the 2.1 layout of r51 is byte for byte the layout of r50 (the same
sha256 of its DEF), so the change, its spares and its masks are those of
the record of r50.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r51)
     - 2.1 (r51)
   * - worst setup slack at SS, func (``core_clk``)
     - +35.7 ps
     - +36.4 ps
   * - worst hold slack at FF, func (on ``hclk``) and shift
     - +18.4 ps, +22.1 ps
     - +18.7 ps, +22.1 ps
   * - ``hclk`` worst setup slack at SS
     - +577.6 ps
     - +577.5 ps
   * - electrical, worst slew at SS
     - 13 of 13
     - 13 of 13; 62.3 ps at ``spare_17_NAND2x1_8/A``
   * - static IR drop, VDD / VSS
     - 1.51 % / 1.60 %
     - 1.51 % / 1.60 %
   * - power at TT, workload activity
     - 84.388 mW
     - 84.389 mW
   * - wire length, vias
     - 535,336 um, 834,216
     - 535,574 um, 834,339
   * - cells at synthesis
     - 58,196
     - 58,208 (patched RTL)
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - lines, branches
     - 99.0 %, 98.6 %
     - 99.0 %, 98.6 %
   * - frozen, cells changed, nets rerouted
     - not applicable
     - 16 of 16, 0, 21
   * - DRC on 77 of 384 windows
     - 0
     - 0

Paths through the change
------------------------

The change touches ``hclk`` paths that end at the AHB slave's response and
read-data registers. Their worst setup slack at SS, from the sign-off's
endpoint table (``timing/func/SS/sta.tsv``) of each configuration:

.. list-table::
   :header-rows: 1

   * - registers of ``u_control``
     - 2.0 (ps)
     - 2.1 (ps)
   * - ``data_address_q``
     - 601.8
     - 601.6
   * - ``data_write_q``
     - 643.4
     - 643.3
   * - ``error_second_q``
     - 671.0
     - 670.9
   * - ``hrdata_q``
     - 577.6
     - 577.5
   * - ``hreadyout_q``
     - 649.2
     - 649.1
   * - ``hresp_q``
     - 639.2
     - 639.0
   * - ``hrdata_q[0]``, from a register
     - 2246.9
     - 2198.8

Each figure is the least setup slack of a ``slack max setup`` row whose end
point is one of the register's bits; the last row takes only rows whose
start point is a register pin.

The worst setup path of the block is the same in both, from ``pg_tvalid``
to ``u_ingress.spare_dest_q[0]``, and passes no used spare and no new net;
its slack reads 0.7 ps more in 2.1. The worst ``hclk`` setup path of each
register group still starts at ``ahb_hready``, whose
input budget of 1250 ps dominates, and does not pass the spares. The worst
path from a register into ``hrdata_q[0]``, which now passes the ID spares,
lost 48.1 ps and keeps 2198.8 ps. The five worst ``hclk`` paths of each
check are in ``runs/r51-worst-paths-2.1.rst``, and 2.0's of the same run in
``runs/r51-worst-paths-2.0.rst``, which equals ``runs/r47-worst-paths.rst``
but for the run's name. The three worst of each check in func mode:

.. list-table:: Worst ``hclk`` paths, setup at SS and hold at FF (func)
   :header-rows: 1

   * - check
     - start point
     - end point
     - 2.0 (ps)
     - 2.1 (ps)
   * - setup
     - ``ahb_hready``
     - ``u_control.hrdata_q[27]``
     - 577.6
     - 577.5
   * - setup
     - ``ahb_hready``
     - ``u_control.hrdata_q[28]``
     - 577.6
     - 577.5
   * - setup
     - ``ahb_hready``
     - ``u_control.hrdata_q[29]``
     - 577.7
     - 577.6
   * - hold
     - ``ahb_hwdata[10]``
     - ``u_control.g_table[1].column_q[10]``
     - 18.7
     - 18.7
   * - hold
     - ``ahb_haddr[6]``
     - ``u_control.held_address_q[4]``
     - 18.4
     - 18.8
   * - hold
     - ``ahb_hwdata[10]``
     - ``u_control.g_table[2].column_q[10]``
     - 19.2
     - 19.2

Not checked
-----------

- DRC outside the 77 windows that the sign-off drew. The draw holds shapes
  of 6 of the 21 touched nets (``scripts/drc_windows.py`` on r51's ``drc``
  folder, as in r50); the draw of ``--seed 4`` in r50 held shapes of all
  21, each in part. The router's check of the whole layout found 0.
- The macros' timing and power are estimates, as in 2.0 (their views are
  typical only and their power a placeholder).
- The boundary sweep was not run again: 2.1 changes only the AHB slave, and
  the sweep of r47 on the 2.0 RTL stands.
- The GDS of a rebuild differs in bytes from another build's of the same
  layout (the DEF is equal; the layout digest compares geometry, not
  bytes).
