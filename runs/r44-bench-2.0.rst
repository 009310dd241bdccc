r44: the bench of release 2.0
=============================

Release 2.0 takes the page-boundary fix into the RTL: the lane decoders issue
the next page's first read and the far-word read from registers set a cycle
ahead (record "ECO 1: lost cycles across page boundaries"). The branch then
merges the re-timed write data register of the lane buffer. r44 holds the
bench to the fix, runs the sign-off's design, bench, mutants and coverage
checks on the merged RTL and repeats the full boundary sweep.

Changes to the bench
--------------------

The workload run no longer streams the six-column boundary passes, so it
prints ``FIGURE rows_per_kcycle`` alone. The figure
``bench_boundary_rows_per_kcycle``, for which the limits now set the goal of
1000, comes from ``+test=boundary`` alone and covers every class. That run
prints each class's rows, cycles and lost cycles as the class ends, and fails
at its end if any pass of any class lost a cycle. None of its pages holds an
RLE run of one value, the only page content that may cost a cycle. The run
now also holds:

- the six-column passes without nulls that the workload run held before,
- hybrid runs of two values or more at widths 29, 30, 31 and 32, six passes
  of six columns and six of one column at each width (width 31 only before),
- class passes 56, 89 and 101 repeated with the lanes turned by 1 to 5
  (commit 73b5bff, see "Mutants" below),
- the stall passes of ``test=boundary_stall`` at the end, with ``row_tready``
  high in 60 % of the cycles, whose rows are checked but not their rate.

The bench's twelve runs are now those of release 1.0 with ``+test=groups``
joined to the first interleave run (``+test=interleave +then=groups``) and
``+test=boundary`` added.

What ran
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
   * - ``sig_bench0``
     - d7c7ded without its bench change
     - the bench command below, ``--out build/sig_bench0``
   * - ``sig_bench``
     - d7c7ded
     - ``signoff run signoff/belfry_cpd.toml --only design,bench --out build/sig_bench -j 6``
   * - ``sig_lock``
     - d7c7ded
     - ``signoff run signoff/belfry_cpd.toml --only lock --out build/sig_lock``
   * - ``sig_bench2``
     - 0872dd1
     - the bench command above, ``--out build/sig_bench2``
   * - ``sig_mut``
     - 0872dd1
     - ``signoff run signoff/belfry_cpd.toml --only mutants,coverage --out build/sig_mut -j 8``
   * - ``sweep``
     - 0872dd1
     - ``make boundary-sweep``
   * - ``sig_bench3``
     - 73b5bff
     - the bench command above, ``--out build/sig_bench3``
   * - ``sig_mut2``
     - 73b5bff
     - the mutants command above, ``--out build/sig_mut2``

``sig_bench0`` ran the fixed RTL with the new run list and the bench of
release 1.0, in which the workload run still streamed the boundary passes.
The lock, design and bench checks passed in every run, with all twelve bench
runs passing and both figures at 1000. The simulator's own runs of
``+test=boundary`` on the RTL of release 1.0 (commit e182cb7) and on mutated
copies of the decoder were made outside the sign-off, with the bench of
commit 73b5bff.

Boundary run by class
---------------------

The passes of the first class are drawn from the run's seed while earlier
passes run, so their rows differ a little between simulators and RTLs. Every
other pass is drawn from its own seed.

.. list-table:: ``+test=boundary``, sign-off's bench (``sig_bench3``) and the simulator on the 1.0 RTL
   :header-rows: 1

   * - class
     - passes
     - 2.0 rows, cycles lost
     - 1.0 cycles lost (passes)
   * - no nulls, six columns, plain and hybrid
     - 11
     - 10,296, 0
     - 0
   * - nulls at 10 %, six columns / one column
     - 7 / 14
     - 6,437 / 15,938, 0
     - 1 (1) / 9 (3)
   * - nulls at 50 %, six columns / one column
     - 7 / 14
     - 6,488 / 16,028, 0
     - 0 / 2 (2)
   * - nulls at 90 %, six columns / one column
     - 7 / 14
     - 6,619 / 15,760, 0
     - 0 / 0
   * - null rows at page edges, six columns / one column
     - 7 / 14
     - 6,452 / 15,627, 0
     - 0 / 3 (2)
   * - pages ending on a bitmap chunk, six columns / one column
     - 7 / 14
     - 6,496 / 16,208, 0
     - 3 (2) / 12 (6)
   * - hybrid runs at width 29, six columns / one column
     - 6 / 6
     - 5,684 / 6,820, 0
     - 1 (1) / 0
   * - hybrid runs at width 30, six columns / one column
     - 6 / 6
     - 5,466 / 6,774, 0
     - 0 / 1 (1)
   * - hybrid runs at width 31, six columns / one column
     - 6 / 6
     - 5,642 / 6,696, 0
     - 5 (3) / 2 (2)
   * - hybrid runs at width 32, six columns / one column
     - 6 / 6
     - 5,483 / 6,748, 0
     - 0 / 1 (1)
   * - run headers at word ends, one column
     - 8
     - 9,070, 0
     - 274 (5)
   * - mixed trial sets that lost cycles
     - 6
     - 3,321, 0
     - 10 (6)
   * - hybrid trial sets that lost cycles
     - 3
     - 1,875, 0
     - 4 (3)
   * - sweep passes repeated alone
     - 1
     - 963, 0
     - 1 (1)
   * - passes repeated on every lane
     - 15
     - 16,685, 0
     - 15 (5)

The 2.0 RTL gives 1000 rows per 1000 cycles (203,576 rows, no cycle lost)
and passes. The 1.0 RTL gives 998 (203,465 rows in 203,809 cycles) and fails
with 16 of 24 classes below one row a cycle:

.. code-block:: text

   [bench] boundary class run headers at word ends, one column: 8 passes, 9070 rows in 9344 cycles, 970 per 1000, 274 cycles lost, FAILS in 5 passes
   FIGURE boundary_rows_per_kcycle 998
   [bench] ERROR at core cycle 450344, 409362.813 ns: boundary: passes below one row a cycle, by class: nulls at 10 %, six columns (1), ...

A decoder that starts every nullable page with the 1.0 early read instead of
the timed read (``ahead_tried``, ``ahead_sent`` and ``ahead_wait`` cleared
at the page start) gives 999 with every row correct, and fails in 7 classes.

Bench times
-----------

The sign-off gives the simulation time of all twelve runs together as
``rtl_simulation_s``. It asks for under 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - all runs
     - ``test=boundary``
     - ``long_count`` run
     - ``test=workload``
   * - ``sig_bench0``, bench of 1.0
     - 29.5 s
     - 3.5 s
     - 18.3 s
     - 2.7 s
   * - ``sig_bench``, d7c7ded
     - 28.1 s
     - 5.9 s
     - 16.7 s
     - 2.0 s
   * - ``sig_bench2``, 0872dd1
     - 26.1 s
     - 5.6 s
     - 15.4 s
     - 1.8 s
   * - ``sig_bench3``, 73b5bff
     - 29.9 s
     - 6.3 s
     - 16.6 s
     - 2.0 s

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all modules
     - mutants, control logic
     - lines
     - branches
   * - r32, release 1.0
     - 90.0 % (27 of 30)
     - 75.0 % (15 of 20)
     - 99.0 %
     - 98.6 %
   * - ``sig_mut``, 0872dd1
     - 86.7 % (26 of 30)
     - 85.0 % (17 of 20)
     - 99.02 % (1,006 of 1,016)
     - 98.62 % (502 of 509)
   * - ``sig_mut2``, 73b5bff
     - 90.0 % (27 of 30)
     - 85.0 % (17 of 20)
     - 99.02 % (1,006 of 1,016)
     - 98.62 % (502 of 509)

The bars are 85 % and 70 % for mutants and 90 % for lines and branches. The
same ten lines and seven branches stay uncovered in both runs, in the AHB
control, the pager's default state, the expander's spare chunk and the row
output's head index. The boundary run catches control mutants 94 (``ahead_sent`` at a page start) and
101 (``confined_move``), both in logic of the fix. None of the four mutants
in the lane buffer survived.

In ``sig_mut`` mutant 26, bit 4 of ``~cfg_width_m1`` stuck at 1 in the
``crossing`` term of lane 3, survived. It is 1.0 logic, read by the fix's
``far_take``. The same change in every lane made the boundary run lose
cycles in passes 56, 89 and 101, which ran on lanes 2 and 5. The boundary
run now repeats these passes on the other lanes, and with the change in lane
3 alone it loses 4 cycles in 3 of them and fails. In ``sig_mut2`` the boundary run catches it.

Mutant 27, ``{14'd0, left[2:0]} <= run_left`` stuck at 1 in
``promoted_move`` of lane 4, lies in logic of the fix and survives as a
listed miss. The record "Mutant survivors of the RTL freeze" gives its reason
and those of the five survivors kept from 1.0 (20, 28, 100, 103 and 107).

Full boundary sweep
-------------------

``make boundary-sweep`` at 0872dd1, seed 1, 512 passes and 260 trial sets:

.. code-block:: text

   boundary_sweep: current: rows 652683, cycles 652683, 1000 rows per 1000 cycles (1000.00; FIGURE boundary_sweep_rows_per_kcycle 1000), 0 cycles lost
   boundary_sweep: release_1.0: rows 652683, cycles 652723, 999 rows per 1000 cycles (999.94; FIGURE boundary_sweep_rows_per_kcycle 999), 40 cycles lost

Each simulation took 45 s. The 1.0 RTL lost 40 cycles, as in r41: 26 in 20
sweep passes, all with nulls, and 14 in 9 of the trial sets.

Not checked
-----------

The gate-level runs (gatesim) were not made, so the new boundary passes have
not run on a netlist. The sweep ran before the repeated passes were added,
which do not change its passes. Mutant 27 rests on reasoning and on
simulations with the change in every lane, not on a proof. The 1.0 figures
of the boundary run come from the simulator, not from the sign-off's bench.
