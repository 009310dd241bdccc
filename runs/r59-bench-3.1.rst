r59 and r60: the ingress faults of 3.0 and the RTL of release 3.1
===================================================================

Two faults of the page ingress were found on release 3.0's RTL. A page
staged exactly at its latest edge still lost row cycles when earlier beats of
its own page waited in the ingress, because a lane takes a beat at most
every two cycles and the page's ``pg_tlast`` beat waited about two cycles
behind each of them. The 3-cycle budget of 3.0 held only for beats of other
columns. Beats of two columns that alternated lane by lane were taken at 4
in 5 cycles, because the ingress sent a checked beat straight to the bus
only when its lane's registered ready was high, and a lane lowers its ready
for the cycle after each take, which is when its next alternating beat is
checked. Release 3.1 mends both and takes ID version 0x05.

Tests
-----

Both tests were written from the interface and the specification before the
RTL was changed (commits f14a25a, 8e8c12a and 6adaca4, merged in 59f215e).

- The boundary run gains the class "pages streamed whole into their latest
  edge": nine one-column passes at widths 24 to 32, plain and hybrid,
  nullable and not, in pages of 250 to 400 rows. Every page after the
  second is sent whole, as fast as ``pg_tready`` allows, from a start timed
  so that its last beat is taken at its latest edge with at least two
  earlier beats of the page still in the ingress, which the bench bounds
  from the port alone. ``+rushed_only`` runs the class alone.
- The workload run ends with beat rotation cases: two columns of one width
  (16, 23, 29 and 32) on two lanes, their first pages of 52 to 64 beats
  offered alternately with the rows held, and a column on every lane in
  turn. N beats must be taken in at most N + 2 cycles. ``+rotation_only``
  runs the cases alone.

r59: the tests on 3.0's RTL
---------------------------

``signoff run signoff/belfry_cpd.toml --only bench -j 3`` on a clean
checkout of 59f215e (3.0's RTL with the new tests) passed 14 of 16 items in
403 s. The workload and boundary runs failed on the new checks alone, and the
workload figure stayed at 1000.

.. code-block:: text

   beat rotation, columns 0 and 3 at width 16 on lanes 0 and 3: 106 beats in 131 cycles, FAILS, at most 108 allowed
   beat rotation, columns 2 and 5 at width 23 on lanes 1 and 4: 104 beats in 129 cycles, FAILS, at most 106 allowed
   beat rotation, columns 4 and 7 at width 29 on lanes 2 and 5: 116 beats in 144 cycles, FAILS, at most 118 allowed
   beat rotation, columns 6 and 1 at width 32 on lanes 3 and 0: 128 beats in 159 cycles, FAILS, at most 130 allowed
   beat rotation, 6 columns at widths 16 to 32 on every lane: 330 beats in 330 cycles, holds
   boundary class pages streamed whole into their latest edge: 9 passes, 17385 rows in 17401 cycles, 999 per 1000, 16 cycles lost, FAILS in 5 passes
   FIGURE boundary_rows_per_kcycle 999

The passes at widths 25, 26, 29, 30 and 32 lost 2, 3, 5, 5 and 1 cycles, and
those at 24, 27, 28 and 31 lost none. A column on every lane in turn held one
beat a cycle on 3.0, since each lane's ready is back by the time its next
beat is checked.

Fix
---

The pager no longer reads a page's header from the lane SRAM after the
commit. It takes the rows, value bytes and group-last flag from the page's
first beat as the lane takes it, so the decoder sees a page in the cycle
after its commit instead of about 4 cycles later, and a header costs no port
cycle. The 2 cycles that each earlier beat of the page adds in the ingress
now fit the 32-row rule: at most three such beats, 9 cycles for the last
beat to reach its lane, at most 26 cycles in all with an idle SRAM port.
The decoder's hint of a header return, which let its timed read go a cycle
before the next page was ready, goes with the read.

Each lane returns a soon flag while it writes the last pending word of its
beat, since it is then ready in the next cycle unless a read takes its port.
The ingress ranks the write bus's next beat as a sure beat (checked, then
waiting), the bus beat that its lane did not take, a beat for a lane with
the soon flag (checked, then waiting), and any other waiting beat. A beat
that goes to the bus before its lane is ready keeps a copy in an entry, so a
higher rank can replace it and a read that delays its lane loses nothing.

Three forms were tried before this one, with the bench of 59f215e and
private bench variants that were not committed:

- The pager read the header as soon as the first word was written, ahead of
  the commit. The read took a write cycle from the page's own stream, so a
  late page's last beat was accepted a cycle later than the DMA engine had
  planned, and the boundary run found pages staged after their latest edge.
- The ingress took a lane that had taken a beat at the last edge as ready in
  the next cycle. A take that met a read leaves two words pending, so the
  guess failed at wide columns, and the streamed class lost 7 cycles with
  ``+streamed_seed=5``.
- With the lane's soon flag ranked above the bus beat that waits, the same
  seed lost 3 cycles: a read seldom comes two cycles running, so the bus
  beat was the better guess. With the order above, seeds 1 to 8 of the
  streamed class lose nothing and stage every page at its edge, as on 3.0.

r60: the new RTL
----------------

On the RTL of e2ecda5 the twelve bench runs pass in the simulator, with both
figures at 1000. The streamed class loses nothing with seeds 1 to 8, and
the boundary and workload runs pass at 8 lanes (a copy of the top with
``LANES = 8``), the rotation case over all eight lanes taking 488 beats in
488 cycles.

.. code-block:: text

   beat rotation, columns 0 and 3 at width 16 on lanes 0 and 3: 106 beats in 106 cycles, holds
   beat rotation, columns 2 and 5 at width 23 on lanes 1 and 4: 104 beats in 104 cycles, holds
   beat rotation, columns 4 and 7 at width 29 on lanes 2 and 5: 116 beats in 116 cycles, holds
   beat rotation, columns 6 and 1 at width 32 on lanes 3 and 0: 128 beats in 128 cycles, holds
   boundary class pages streamed whole into their latest edge: 9 passes, 17385 rows in 17385 cycles, 1000 per 1000, 0 cycles lost, holds

Synthesis gave 58,692 cells, 14,368 registers and 17,993.7 um2 (3.0: 58,932,
14,404 and 18,017), with an estimate of 22 ps to spare at SS, the latest
path ending at the bus register's clock gate enable. ``make final
THREADS=8`` on the same RTL, before a comment in ``page_ingress.sv`` was
reworded, ended at +35.5 ps setup at SS and +15.0 ps hold at FF in func and
in shift, with 100,901 logic instances and 68.2 % of the core.

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 (r56, flow)
     - 3.1 (r60, flow)
   * - setup at SS
     - +45.9 ps
     - +35.5 ps
   * - hold at FF, func and shift
     - +14.3 ps
     - +15.0 ps
   * - logic instances
     - 99,948
     - 100,901
   * - utilization
     - 68.0 %
     - 68.2 %

The rotation case over every lane sends its beats in a fixed turn. A variant
of it that was not committed, in which each beat goes to a random lane other
than the last beat's, took 330 beats in 372 cycles on 3.0's RTL and 330 in
331 on 3.1's. The bench at 8 lanes is not part of the sign-off.
