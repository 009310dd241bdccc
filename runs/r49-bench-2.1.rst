r49: the bench of release 2.1
=============================

Release 2.1 serves byte and halfword AHB reads as word reads, where 2.0
answers them with ERROR, and its ID register reads version 0x03. The RTL
change is ``eco/eco2/rtl.patch``. r49 adds the bench change as
``eco/eco2/tb.patch``, which ``make eco2-sources`` applies to the copy of
``tb/`` in ``build/eco2/``, and runs the lock, design, bench, mutants and
coverage checks on the patched sources. The 2.0 bench in ``tb/`` is
unchanged and still runs on the 2.0 RTL.

Changes to the bench
--------------------

The bench keeps its twelve runs, the most that the design check takes, so
the new checks run at the end of ``+test=ahb``. Each narrow read is made at
byte offsets 0 to 3 and halfword offsets 0 and 2, and must give the
response, the wait states and the data of a word read to the same register
in the same state. The data of an ERROR response is not compared. The
registers are ID, APPLY, STATUS, SNAPSHOT, the four counters, the eight
COLUMN registers and the unmapped word at 0x020.

.. list-table::
   :header-rows: 1

   * - state
     - how the bench holds it
     - narrow reads
   * - normal operation
     - core idle after the ``short`` case, nothing pending
     - 102
   * - after a write
     - a word write to the same register, then the read in the next
       address phase; a COLUMN register is set to the same value before
       each pair, and each APPLY and SNAPSHOT write is let finish
     - 102
   * - snapshot pending
     - a SNAPSHOT write, then the read in the next address phase; the
       counters must give the two-cycle ERROR
     - 102
   * - apply pending
     - an APPLY written while the rows of ``short`` are held back
     - 102
   * - core in reset
     - ``core_rst_n`` held low; the counters must give the two-cycle ERROR
     - 102
   * - over a fabric reset
     - the address phase ends at edge 1, 2 or 3 after ``hresetn`` rises,
       with the release at the same point of the cycle for the word read
       and each narrow read; ID, STATUS, ROWS_OUT and COLUMN 5
     - 72

Byte and halfword writes, and reads and writes of sizes 3 to 7, go to every
register, and each write is read back at word size in the next address
phase: 272 transfers, each of which must get ERROR and change nothing.
Over a fabric reset, a held word write to COLUMN 5 must land, and 16 held
narrow or wide transfers must get ERROR without changing it. The ID check
at power-on now takes version 3 unless ``+id_version`` says otherwise, and
the apply run's byte read of COLUMN 2 expects OKAY with the register's value
instead of ERROR. The AHB run prints a line for each state, with the number
of narrow reads that matched, and the word read of each register over the
fabric reset with its wait states (3, 2 and 1 at edges 1, 2 and 3).

What ran
--------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
   * - ``sig_bench20``
     - 1689fc8
     - ``signoff run signoff/belfry_cpd.toml --only design,bench --out build/sig_bench20 -j 6``
   * - ``sig_old``
     - 100dcac
     - ``python3 scripts/eco_sources.py --patches eco/eco2/tb.patch --out build/tb_only``, then
       ``signoff run build/tb_only.toml --only bench --out build/sig_old -j 6``
   * - ``sig_old2``
     - d80c315
     - the two commands of ``sig_old``, with ``--out build/sig_old2``
   * - ``sig_bench``
     - d80c315
     - ``make eco2-sources``, then
       ``signoff run signoff/belfry_cpd_eco2.toml --only lock,design,bench --out build/sig_bench -j 6``
   * - ``sig_mut``
     - d80c315
     - ``signoff run signoff/belfry_cpd_eco2.toml --only mutants,coverage --out build/sig_mut -j 8``

``build/tb_only.toml`` is a scratch configuration that includes the limits
and block files and takes ``build/tb_only/design.json``, whose RTL is an
unchanged copy of 2.0's ``rtl/`` and whose bench has ``tb.patch`` applied.
The 2.0 sources are the same at every commit of the table, since the later
commits change only ``eco/eco2/tb.patch``. Commit d80c315 changes only the
text of the byte and halfword case names, which Verilator printed with
leading spaces in ``sig_old``, so ``sig_old2`` repeats that run with the
final bench.

The 2.1 bench on the 2.0 RTL
----------------------------

``sig_old`` and ``sig_old2`` fail all twelve runs, as they must. Every run
fails the ID check, and the AHB and apply runs also fail at the narrow
reads (``sig_old2``):

.. code-block:: text

   FAIL  bench        0 of 12 items passed, 302 s
   [bench] ERROR at core cycle 61, 55.313 ns: ID reads bcd00602
   [bench] ERROR at core cycle 3996, 3632.813 ns: ahb sizes: normal operation: byte at offset 0 read of ID gives ERROR after 1 wait states, the word read OKAY bcd00602 after 0 wait states
   [bench] ERROR at core cycle 4040, 3672.813 ns: ahb sizes: normal operation: halfword at offset 0 read of ID gives ERROR after 1 wait states, the word read OKAY bcd00602 after 0 wait states
   [bench] ERROR at core cycle 691, 627.813 ns: apply: byte read of COLUMN 2:  read of 108 got ERROR

The bench gives up after six errors, so the AHB run on the 2.0 RTL ends in
the first state and does not reach the later ones.

Bench times
-----------

The sign-off adds the simulation time of the twelve runs as
``rtl_simulation_s`` and asks for under 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - all runs
     - ``test=ahb``, core cycles
     - ``test=ahb``
     - ``long_count`` run
     - ``test=boundary``
   * - ``sig_bench20``, 2.0 bench and RTL
     - 32.4 s
     - 3,961
     - 0.05 s
     - 18.3 s
     - 6.6 s
   * - ``sig_bench``, 2.1 bench and RTL
     - 35.2 s
     - 21,444
     - 0.29 s
     - 19.1 s
     - 8.3 s

All twelve runs pass in ``sig_bench``, and the lock and design checks pass.
The AHB run adds 0.25 s. The rest of the difference lies in the two
longest runs, whose code is the same in both benches, so it comes from the
load on the machine. A scratch bench run on an earlier draft of the patch,
with the same checks, gave 32.4 s.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all modules
     - mutants, control logic
     - lines
     - branches
   * - r47, release 2.0
     - 90.0 % (27 of 30)
     - 85.0 % (17 of 20)
     - 99.0 %
     - 98.6 %
   * - ``sig_mut``, 2.1
     - 90.0 % (27 of 30)
     - 85.0 % (17 of 20)
     - 99.02 % (1,006 of 1,016)
     - 98.62 % (502 of 509)

The bars are 85 % and 70 % for mutants and 90 % for lines and branches. The
six survivors are those of 2.0 under the same numbers (20, 27, 28, 100, 103
and 107), and the record "Mutant survivors of the RTL freeze" gives their
reasons. The ten lines and seven branches left uncovered lie in the same
places as in r44 (the AHB control, the pager's default state, the
expander's spare chunk and the row output's head index), with those of the
AHB control five lines further down. The group took 597 s of wall time for
both checks together (mutants 596 s, coverage 356 s).

The draw places one mutant in the AHB control (number 4, ``hrdata_q[21]``,
caught by the ``long_count`` run) and none in the size check or the ID
value that ``rtl.patch`` changes. These were therefore mutated by hand in
copies of the patched RTL, outside the sign-off, and ``+test=ahb`` run on
each in the simulator. Every one fails:

.. list-table::
   :header-rows: 1

   * - change
     - first error in ``+test=ahb``
   * - narrow writes accepted (write term of ``size_error`` removed)
     - byte write to ID gives OKAY
   * - size 3 accepted (``> 3'd3``)
     - size 3 read of ID gives OKAY
   * - bit 2 of the size ignored in ``size_error``
     - size 4 read of ID gives OKAY
   * - held transfers captured at word size
     - held byte write to COLUMN 5 gives OKAY
   * - held size not selected (``transfer_size`` from ``ahb_hsize`` alone)
     - held byte write to COLUMN 5 gives OKAY
   * - ID version 0x02
     - ID reads bcd00602

The two changes to the held size are caught only by the held writes, since
a held narrow read is served as a word read whatever size is held.

Not checked
-----------

The gate-level runs (gatesim) were not made, so the new AHB checks have not
run on a netlist. The hand mutants ran in the simulator and not in the
sign-off's bench. A narrow read whose address phase is presented while
``hresetn`` itself is still low was not tried, as AHB-Lite masters are idle
then. The counters hold small values (at most 18), so their narrow reads
compare upper bytes of 0; the ID and COLUMN reads carry data in the upper
bytes. ``make ci`` was not run whole. Its ``ci-eco`` part took about 15
minutes here (310 s for lock, design and bench and 597 s for mutants and
coverage) beside the same groups of 2.0 in ``ci-bench``.
