r38: the full boundary sweep of ECO 1 on the frozen and the patched RTL
=======================================================================

r38 ran the bench's full boundary sweep of the ECO 1 testbench patch on the
frozen RTL (``rtl/``) and on the patched RTL (``build/eco1/rtl``, from the
committed ``eco/eco1/rtl.patch``). The patched RTL loses no cycle anywhere in
the sweep; the frozen RTL loses 40 cycles in 29 of its 772 passes, all in
nullable columns or in hybrid columns at widths 29 to 31. The sweep is a
measurement: CI and sign-off do not run it, and ECO 1 stays not signed off
for the setup miss of r35 (record "r34 to r37: ECO 1 on the routed 1.0
layout").

The sources of ECO 1 (``eco/eco1/``, ``signoff/belfry_cpd_eco1.toml``, the ECO's
scripts in ``flow/`` and ``scripts/`` and its make targets) left the tree after
commit e725ba9, which holds them. The sweep stays as ``make boundary-sweep``.

What ran
--------

``make eco1-sweep`` at commit 53105cf, from a clean working tree. The target
patches the sources (``make eco1-sources``), then ``scripts/eco_sweep.py``
runs ``+test=boundary_sweep`` of the patched bench once on each RTL, in
``build/eco1/sweep/frozen`` and ``build/eco1/sweep/patched``, each with its
log, command line and summary. The seed is 1 (``ECO_SWEEP_SEED``), given to
the simulator and to the bench, which prints it. The simulator runs through
``RUN_SIM`` and ``SIM_ARGUMENTS`` of ``tools/tools.mk``, on four threads, with
the kit's cell models and a copy of the kit's RAM model whose writes store
their word (the kit's model ORs each write into the old word, which starts
unknown; sign-off's bench corrects the same fault).

The sweep is every width from 1 to 32 as one column plain, one column hybrid,
six columns alternating plain and hybrid, and six columns hybrid, with no
nulls and with 10, 50 and 90 % nulls (512 passes), then 60 mixed and 200
hybrid trial sets. The driver reads every line of each log and checks that
all 512 passes and 260 trial sets ran, that the bench's class totals, its
lists of losing trial sets and its FIGURE line agree with the passes, and
that no bench error was raised but the one that lists the passes below one
row a cycle.

Each RTL runs as one simulation, and the two run at once (eight threads in
all). The bench can split its sweep only into single passes or into trial
sets; a split into width ranges would need a change of the testbench patch,
and since the block is not reset between passes, a split run need not repeat
the bench's own order. At under 70 s a simulation, the sweep was not split.

Figures
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - rows
     - cycles
     - rows per 1000 cycles
     - cycles lost
     - sweep passes that lost cycles
     - trial sets that lost cycles
     - worst trial set
     - bench verdict
     - simulation wall time
   * - frozen 1.0
     - 652,683
     - 652,723
     - 999 (999.94)
     - 40
     - 20 of 512 (26 cycles)
     - 9 of 260: 6 of 60 mixed, 3 of 200 hybrid (14 cycles)
     - mixed trial 35: column 7, width 24, hybrid, 25 % nulls; 540 rows in
       543 cycles, 994 per 1000, 3 cycles lost
     - BENCH FAIL, whose only error lists the passes below one row a cycle
     - 47 s
   * - patched
     - 652,683
     - 652,683
     - 1000
     - 0
     - 0 of 512
     - 0 of 260
     - none lost a cycle
     - BENCH PASS
     - 65 s

The rows per 1000 cycles is the bench's ``boundary_sweep_rows_per_kcycle``,
the whole sweep's rows times 1000 over its cycles, rounded down. Both runs
took 65 s together, at a load average of about 4 from other work; two
earlier runs of the same target took 36 s and 58 to 59 s per RTL.

Where the frozen RTL lost cycles
--------------------------------

Width and cycles lost of each losing pass, by class:

.. list-table::
   :header-rows: 1

   * - class
     - widths (cycles lost)
   * - one column, plain, 10 % nulls
     - 19 (2), 21 (2), 23 (2), 30 (1)
   * - one column, hybrid, 10 % nulls
     - 7 (2), 23 (1), 31 (1)
   * - six columns, plain and hybrid, 10 % nulls
     - 13 (2), 27 (1), 29 (2)
   * - six columns, hybrid, 10 % nulls
     - 24 (1)
   * - one column, plain, 50 % nulls
     - 21 (1), 23 (1), 30 (1)
   * - one column, hybrid, 50 % nulls
     - 13 (1), 22 (1)
   * - six columns, plain and hybrid, 50 % nulls
     - 7 (1)
   * - six columns, hybrid, 50 % nulls
     - 11 (1), 32 (1)
   * - six columns, hybrid, 90 % nulls
     - 15 (1)
   * - mixed trial sets
     - trial 2, width 29, hybrid, no nulls (1); trial 7, width 28, hybrid
       (1); trial 9, width 16, hybrid (2); trial 13, width 16, plain (1);
       trial 35, width 24, hybrid (3); trial 43, width 32, plain (2); the
       last five with 25 % nulls
   * - hybrid trial sets, no nulls
     - trial 94, width 31 (1); trial 189, width 30 (1); trial 190, width 31
       (2)

No class without nulls lost a cycle in the 512 passes, and of the 90 %
classes only one pass did. The worst sweep pass was pass 220 (six columns,
plain and hybrid, 10 % nulls, width 29: 960 rows in 962 cycles, 997 per
1000). The losing trial sets are the nine that the bench's ``test=boundary``
repeats.

Checks of the run
-----------------

- Repeat: the pass lines of r38 are the same, line for line, on both RTLs,
  as those of the two earlier runs with seed 1.
- The same simulation set-up with ``+test=boundary`` on the frozen RTL gives
  ``boundary_rows_per_kcycle`` 997 and BENCH FAIL, and on the patched RTL
  1000 and BENCH PASS, as sign-off's bench group gave in r34.
- The driver fails on bad input: ``python3 scripts/eco_sweep.py --analyse``
  on the r38 frozen log with its FIGURE line taken out ends in "no FIGURE
  boundary_sweep_rows_per_kcycle line" and exit 1; ``make eco1-sweep
  RUN_SIM=false`` with another ``ECO_SWEEP`` folder fails both RTLs ("the
  simulator exited with 1", no FIGURE line) and make exits 2. ``make
  check-scripts`` runs the driver's self-test, which must refuse nine bad
  logs (no FIGURE line, a wrong figure, an unknown line, a simulator exit of
  1, a log cut short, a missing pass, another bench error, 59 mixed trial
  sets, another seed) and read two whole ones; it passes.
- With the kit's RAM model as it stands, every pass of a trial run hung
  ("no beat or row moved for 20000 cycles"), and the driver refused that log.

Failed and not checked
----------------------

- Nothing failed in r38. The frozen RTL's BENCH FAIL is the sweep's result,
  not a failure of the run: lost cycles do not fail the target, on either
  RTL.
- The sweep ran in the team's simulator with the corrected copy of the RAM
  model, not in sign-off's bench build; only ``test=boundary`` was compared
  between the two (above).
- RTL only: no netlist of the patched RTL ran the sweep, and only seed 1 ran.
- The project description ("Belfry-CPD", "Open items") gives, for 1.0, 16 of
  60 single-column page sets at 995 to 998 rows per 1000 cycles and two of
  200 hybrid sets at width 31 losing a cycle each; this sweep finds 6 of 60
  mixed and 3 of 200 hybrid trial sets (widths 30 and 31) at 994 to 998.
  Those figures came from earlier trial passes, not from this bench, and
  were not reconciled.
