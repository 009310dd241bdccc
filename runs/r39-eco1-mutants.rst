r39: mutants and coverage of ECO 1
==================================

r39 ran the sign-off's mutants and coverage checks on the patched sources of
ECO 1, before and after a new test in the testbench patch. Both checks pass
their bars in both runs. Two of the surviving mutants lie in logic that the
RTL patch adds. The new test catches one of them, and the other is left as a
listed miss below. ECO 1 stays not signed off for the setup miss of r35.

The sources of ECO 1 (``eco/eco1/``, ``signoff/belfry_cpd_eco1.toml``, the ECO's
scripts in ``flow/`` and ``scripts/`` and its make targets) left the tree after
commit e725ba9, which holds them. The sweep stays as ``make boundary-sweep``.

What ran
--------

Each run started from ``make eco1-sources`` and used the configuration of
ECO 1 with four cores:

.. code-block:: text

   signoff run signoff/belfry_cpd_eco1.toml --only mutants --out build/sig_mutants -j 4
   signoff run signoff/belfry_cpd_eco1.toml --only coverage --out build/sig_coverage -j 4
   signoff run signoff/belfry_cpd_eco1.toml --only bench --out build/sig_bench_1 -j 4

The first pair ran at commit bc8a27d, and the second pair and the bench at
commit a303825. The bench passed all twelve runs of the ECO, with
``bench_boundary_rows_per_kcycle`` at 1000.

The draw of mutants is not random from run to run. It is taken from the text
of each expression, so every run on the same RTL draws the same 30 mutants
over all modules and the same 20 in control logic, and a mutant that a proof
shows to change no output is replaced by the next one. The testbench patch
changes no RTL, so both runs drew the same mutants. The RTL patch changes the
text of the decoder, so the draw differs from that of release 1.0, and 1.0's
figures compare only as scores.

Scores
------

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
   * - ECO 1 at bc8a27d
     - 86.7 % (26 of 30)
     - 80.0 % (16 of 20)
     - 99.02 % (1,009 of 1,019)
     - 98.62 % (500 of 507)
   * - ECO 1 at a303825
     - 86.7 % (26 of 30)
     - 85.0 % (17 of 20)
     - 99.02 % (1,009 of 1,019)
     - 98.62 % (500 of 507)

The bars are 85 % and 70 % for mutants and 90 % for lines and branches. The
coverage check holds the RTL to lines and branches, and counts toggles only
for emitted Verilog, so the block has no toggle figure. The same ten lines
and seven branches stay uncovered after the new test. They lie in the AHB
control, the pager's default state, the expander's spare chunk and the row
output's head index, and none lies in logic that the patch adds or changes.

Survivors in changed logic
--------------------------

Both survivors lie in the ``fits_low`` function of the decoder, which the
patch adds to register the ``confined`` flag from the state that a cycle
leaves.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - fate
   * - 101, control, lane 2
     - ``left <= 16'd4`` inverted in ``confined_move``
     - caught by ``test=boundary`` after the new test
   * - 28, all modules, lane 4
     - ``{14'd0, left[2:0]} <= run_left`` stuck at 1 in ``promoted_move``
     - survives, listed below

Mutant 101 keeps the flag clear after a value leaves near the page end, and
sets it in the middle of a page. With the flag clear, ``need_high`` can read a
high word that the last values do not need, which is the port conflict of
section "Fix" of the record "ECO 1: lost cycles across page boundaries". The
boundary run, the sweep of seed 1 and the stall test passed with it. The full
sweeps of seeds 7 and 12 were then run on it, and seed 12 lost one cycle in
pass 223 (six columns, plain and hybrid, 10 % nulls, width 32):

.. code-block:: text

   [bench] sweep pass 223, six columns, plain and hybrid, 10 % nulls, width 32, seed 12: 963 rows in 964 cycles, 998 rows per 1000 cycles, 1 cycles lost
   [bench] ERROR at core cycle 212960, 193580.313 ns: boundary: passes below one row a cycle, by class: sweep passes repeated alone (1)
   BENCH FAIL

The unmutated RTL runs that pass at 963 rows in 963 cycles. The boundary run
now builds it again from its own seed after the trial sets and holds it to
one row a cycle, through the same task that builds the sweep's passes. The
boundary run grows from 192 to 194 us of simulated time and took 3.4 to 3.5 s
in the mutants check, against 3.3 to 3.5 s before. The twelve runs took 30.0
to 31.6 s together, against 28.2 to 28.9 s before, with other simulations
running beside them. Most of that difference is in ``long_count``, which the
change does not touch.

The sweep of seed 1 on the new bench prints the same 4,467 bench lines as on
the old one, so building its passes through the shared task changed none of
them.

Listed miss
-----------

Mutant 28 sets the flag for one cycle when a run ends with two to four values
left on the page and the next run holds fewer of them than are left. Only an
RLE run of one to three values at the page end does that. The flag then holds
off a read of the high word for that cycle, and a first word of the next page
that returns in the same cycle could be held in the high slot. No run was
seen to lose a cycle or a row with it. It passed these runs on the sign-off's
bench with the mutant switched on:

- the full sweep with seeds 1 to 4 (512 passes and 260 trial sets each),
- the stall test with seed 1, with ``row_tready`` high in 60 % and in 30 % of
  the cycles and in long phases,
- 2,000 mixed and 2,000 hybrid trial sets,
- the width test with seeds 1 to 60, whose pages hold RLE runs of one value
  and runs of no group, and the ``short``, ``groups`` and ``interleave``
  cases.

The mutants check passes with it, and the sign-off reads a pending row only
where a check fails, so it is listed here and not in ``signoff/pending``.

Other survivors
---------------

The other six survivors lie in logic that the patch does not change. Five
are the survivors of 1.0 that the record "Mutant survivors of the RTL freeze"
explains, under their new numbers: 20 (value mask bit 30, proved equal), 29
(crossbar idle term), 100 (expander's idle chunk register), 103 (decoder's
far word between runs, lane 4) and 107 (merge's flag reload). Mutant 27 is
new to the draw. It sets bit 4 of ``~cfg_width_m1`` in the ``crossing`` term
of lane 3, so at widths of 17 or more a value that ends at the word end, or
reaches fewer than 16 bits into the next word, is not taken as crossing. The
patch's ``far_take`` reads ``crossing``, but the term itself is 1.0 logic,
and no test was added for it.

Not checked
-----------

The search for a test that catches mutant 28 ran on the sign-off's compiled
bench with the mutant switched on, so it could only use the bench's own tests
and plusargs. No directed page that ends in short RLE runs on lane 4 was
built. The gate-level runs were not repeated, and the new pass was not run
on the routed netlist.
