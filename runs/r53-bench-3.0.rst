r53: the ingress faults of 2.1 and the RTL of release 3.0
==========================================================

Two faults of the page ingress were found on release 2.1's RTL. A page
offered just before the core starts an apply's load was judged against the
cleared column flags, so its beats were discarded, a page was dropped and
ERROR was set, although sending pages while an apply is pending is legal.
A page staged exactly at its deadline lost row cycles when beats of another
column waited ahead of its ``pg_tlast`` beat for their own lane, because the
ingress served beats strictly in order through one write bus. Release 3.0
mends both in the RTL and takes ID version 0x04.

Tests
-----

Both tests were written from the interface and the specification before the
RTL was changed, and run inside the locked runs ``+test=apply`` and
``+test=boundary`` (commits 461b2cf, 53da8cb and 6ca9be7).

- The apply run ends with a sweep: two-row pages of columns 0 and 2 (plain,
  nullable) are offered 0 to 4 cycles after the core turns idle with an apply
  pending (rows held at the row port while APPLY is written), and 0 to 4 core
  cycles after an APPLY write to an idle core. Each case must deliver every
  row, add 2 to PAGES_ACCEPTED per page pair, leave PAGES_DROPPED and
  BEATS_DISCARDED unchanged and keep STATUS.ERROR clear, within fixed time
  limits. ``+meeting_only`` runs the sweep alone.
- The boundary run gains the class "staged pages behind a streamed column":
  three passes of a plain nullable column (widths 25, 29 and 30, pages of 250
  to 400 rows, each next page staged at its latest edge) beside a width-32
  column whose pages of 150 rows are padded to 36 to 40 beats and sent as
  fast as ``pg_tready`` allows, until 4 rows before each staged last beat
  falls due. Each pass must lose no cycle, and must have staged at least one
  page within 8 cycles of a streamed beat. ``+streamed_only`` runs the class
  alone and ``+streamed_seed=N`` draws other passes.

Results on 2.1's RTL
--------------------

``signoff run signoff/belfry_cpd.toml --only bench -j 3`` on commit 6ca9be7
(2.1's RTL with the new tests): 14 of 16 items passed, and the apply and
boundary runs failed on the new checks alone; every other line of the
twelve runs matched the run without the new tests.

.. code-block:: text

   apply: pages 0 cycles after the core turns idle with an apply pending: FAILS with 45 of 47 rows,
     PAGES_ACCEPTED +2 of 4, BEATS_DISCARDED +4, ROWS_OUT +45 of 47
   apply: pages 1 cycles after the core turns idle with an apply pending: FAILS with 51 of 53 rows,
     PAGES_ACCEPTED +2 of 4, PAGES_DROPPED +1, BEATS_DISCARDED +3, ROWS_OUT +51 of 53, STATUS.ERROR set
   apply: pages 0 core cycles after an APPLY write to an idle core: FAILS with 0 of 2 rows,
     PAGES_ACCEPTED +0 of 2, BEATS_DISCARDED +4, ROWS_OUT +0 of 2
   boundary pass with column 1 staged at width 25 on lane 0 behind column 4 streamed on lane 1:
     1520 rows in 1521 cycles, 999 rows per 1000 cycles, 1 cycles lost

Offsets 0 to 3 failed in both apply methods and offset 4 held. The three
boundary passes lost 1, 2 and 2 cycles, and the run printed ``FIGURE
boundary_rows_per_kcycle 999``.

Fix
---

The apply sequence now holds the ingress's page check from the load cycle
to the commit three cycles later, and lowers ``pg_tready`` a cycle ahead of
the load. A beat held at the page check has its header parsed again from
the new shadow, so it is judged under the schema that the apply leaves, or
discarded if the apply is abandoned.

Beats that their lane cannot take now wait in four entries beside the write
bus. A checked beat goes straight to the bus when its lane is sure to take
it (ready, and taking nothing in the current cycle, since only a beat lowers
a lane's ready) and no older beat of its lane waits. Otherwise the bus takes
the oldest waiting beat of a sure lane, keeps a bus beat that still waits,
or tries the oldest waiting beat whose lane may be ready. The port takes a
beat only while the input register, the page check and the entries hold at
most three beats, so the page check never waits for a lane. The lane
interface and the bus are those of 2.1. A first form with a register and a
multiplexer for every lane (not committed) met the tests but took 72.1 % of
the core after repair (r54); the shared bus takes 254 um2 more than 2.1 at
synthesis (18,017 against 17,763 um2, 26 ps to spare at SS).

Results on the RTL of 3.0
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``signoff run --only lock,design,bench`` (``new_bench2``)
     - 1baced1, with the bench before the new tests
     - 16 of 16; rows per 1000 cycles 1000 (workload) and 1000 (boundary)
   * - ``+test=apply +meeting_only`` and ``+test=boundary +streamed_only``
     - 1baced1 with the new tests
     - both pass; every offset holds, 4,773 rows in 4,773 cycles
   * - ``+test=boundary +streamed_only +streamed_seed=1`` to ``40``
     - 1baced1
     - 40 of 40 pass, 0 cycles lost (4,382 to 5,193 rows each)
   * - the same two tests, the whole boundary run and the workload run at 8
       lanes (``LANES`` = 8 in a copy of the top)
     - 1baced1
     - all pass, ID ``bcd00804``; both figures 1000
   * - the whole bench, gate-level runs, mutants and coverage
     - 18087aa
     - in the sign-off run r57

Not checked
-----------

The boundary class uses three seeds that lose cycles on 2.1, and the
streamed column stops 4 rows before each staged last beat falls due, so the
class shows beats already inside the ingress ahead of the last beat, not a
stream that continues through it. The apply sweep covers offsets 0 to 4
only. The 40-seed and 8-lane runs are outside the sign-off.
