ECO 1: lost cycles across page boundaries
=========================================

Release 1.0 loses a cycle now and then in two kinds of stream that the
boundary check does not hold: hybrid columns at widths 29 to 32 whose run
headers straddle two lane words, and nullable columns, at the page turn. The
patch ``eco/eco1/rtl.patch`` keeps the decoder's 1.0 read requests and adds
reads that registers decide a cycle ahead. It also changes the decoder's
``confined`` flag and early-read state, and wires registers of the null
expander and the pager to the decoder. The staging rule of 1.0 stays as it
is, so the specification and the model are unchanged.

The sources of ECO 1 (``eco/eco1/``, ``signoff/belfry_cpd_eco1.toml``, the ECO's
scripts in ``flow/`` and ``scripts/`` and its make targets) left the tree after
commit e725ba9, which holds them. The sweep stays as ``make boundary-sweep``.

Probe
-----

The figures come from a scratch copy of the testbench with one extra test,
which is not committed. Each set has six pages per column. The first page has
120 rows, and the others have 121 to 175 rows, about a third of them a whole
number of 16-row bitmap chunks. Every next page is staged at exactly the latest
edge of the staging rule by the feeder of the boundary check. Nullable pages
have 10, 50 or 90 % nulls, with the first and last rows forced null or set at
random. Hybrid pages mix RLE runs of 2 to 24 values with bit-packed runs of one
or two groups, and some headers take a longer LEB128 form. No set has an RLE
run of one value. Every row is checked against the case. Each class ran 100
sets from each of four seeds, on the simulator, with every lane and widths 1
to 32 unless the class fixes them. The classes are numbered as in the table
below.

Causes
------

Cycles below are core cycles of the probe's waveforms on the 1.0 RTL, and
each names the values held after that edge.

**A. Run header across a word end (hybrid, widths 29 to 32, mid-page).** The
decoder parses the next run's header only once all its bytes lie in the
window. A header that begins in the last bytes of a word ends in the far word.
``need_far`` fetches that word only in the cycle in which a value crosses into
a new word (``moving``), and the word is usable three cycles later. A word
holds at most four values at these widths, so the header completes in the
cycle of the run's last value, ``next_valid`` follows a cycle later, and
``promote`` runs without ``emit``. Class 4, seed 0, set 2, lane 2, width 31:
``need_far`` at 3621 (``bit_pos`` 0x67c), word 14 returns at 3623, ``high_ok``
from 3624, ``head_complete`` and ``parse`` at 3624 together with ``cur_last``.
``promote`` without ``emit`` follows at 3625, the expander's ``step`` is low at
3626, and row 792 leaves two cycles after row 791 (cycle 3638).

**B. Early word dropped while the value queue stalls the decoder (nullable).**
The decoder reads the next page's first word when three values are left, timed
for a decoder that emits every cycle. Null rows take no value, so the
two-entry queue fills and holds ``emit`` low at random, and the word returns
before the last value. It is kept only by ``hold_take`` (last values inside the
low word, from the registered ``confined``) or ``hold_move`` (a value crossing
in that cycle). Otherwise it is dropped and read again once the queue has
room, which is the cycle of the last value or later. Class 2, seed 0, set 43,
lane 1, width 30, 50 % nulls: ``ahead_issue`` at 53602 with three values left,
``queue_count`` 2 at 53603 after a null row, ``ahead_back`` at 53604 with the
page's last value (``bit_pos`` 0xa76) across both slots. The word is dropped,
read again, and dropped again at 53606 while the queue is full. The last value
leaves at 53609 with a third read, ``data_ok`` comes at 53612, ``step`` is low
at 53611 and 53612, and row 566 leaves three cycles after row 565 (53625).

**C. No early read once the decoder waits at its last value (nullable).** The
first early read is barred while ``last_value`` is set. A decoder that already
holds its page's last value behind a full queue when the next page becomes
ready therefore never reads ahead. Class 3, seed 0, set 20, lane 2, width 15,
90 % nulls: the page is staged at 25400, its header read ends with
``next_ready`` at 25408, and the decoder waits at its last value with
``queue_count`` 2 until 25417. The last value leaves at 25418, the new page
starts fresh with a ``need_low`` read at 25419, the first value follows at
25422, ``step`` is low from 25420 to 25422, and row 684 leaves four cycles
after row 683 (25435).

Two further losses showed up on an intermediate version of the patch that
fixed B and C. With the early read timed to one cycle, ``need_high``, gated by
the registered ``confined`` a cycle late, took the port in that cycle (class
2, seed 0, set 34). A far word fetched one value early returned while a
stalled decoder had not yet moved its window, and was dropped (class 3, seed
1, set 12, cycle 14808, width 29).

Fix
---

The lane SRAM request ends the block's longest path, which had 38 ps of setup
slack at SS in 1.0. The first form of this patch put the value count, the
expander's row step and the ``confined`` adders on that path, and its layout
edit missed setup by 467 ps (record "r34 to r37: ECO 1 on the routed 1.0
layout"). In the present form the 1.0 request logic is kept as it is. Each new
decision is made a cycle early into a register of the decoder, and the
registers only override the request at the port:

.. code-block:: text

   value_request = <1.0 request> | early_request
   value_address = early_select ? early_address : <1.0 address>
   value_tag     = early_select ? early_tag : <1.0 tag>

   early_select  = ahead_due
   early_request = ahead_due | (far_soon & ~queue_count[1])
   early_address = {~page[0], next_base}
   early_tag     = {~page[0], 6'd0, origin_next}

``ahead_due`` goes ahead of every other request. A 1.0 request that it
displaces is made again in the next cycle, because ``need_low``,
``need_high`` and ``need_far`` follow the issue and return tags, and
``ahead_issue`` counts a 1.0 early read only when ``ahead_due`` is clear.
``far_soon`` takes the 1.0 far-word address and tag, so it reaches the port
only in a cycle without a 1.0 request. These signals now feed the request
nets:

- ``value_request``: the 1.0 terms (``activate``, ``need_low``,
  ``need_high``, ``ahead_first``, ``ahead_second`` and ``need_far``) and the
  registers ``ahead_due``, ``far_soon`` and ``queue_count[1]``.
- ``value_address``: the 1.0 fetch mux and the registers ``ahead_due``,
  ``page[0]`` and ``next_base`` (the pager's ``value_base`` of the other half,
  selected by ``page[0]``).
- ``value_tag``: the 1.0 fetch mux and the registers ``ahead_due``,
  ``page[0]`` and ``origin_next``.

.. list-table:: New registers in each lane's decoder, plain flops with synchronous reset on the core clock
   :header-rows: 1

   * - register
     - set for a cycle when, in the cycle before
     - use
   * - ``ahead_wait``
     - a nullable page starts, until ``ahead_due`` has been issued or the page ends
     - holds off the 1.0 first early read, and lets ``origin_next`` follow the
       end parity
   * - ``ahead_due``
     - the page's last value is predicted to leave two cycles on (B, C)
     - reads the next page's first word
   * - ``far_soon``
     - the value is predicted to be the packed value before a word crossing (A)
     - reads the far word
   * - ``far_take``
     - a far word returns as a crossing value that is certain to leave
     - lets the far word into the low slot

Timed first read (B, C)
~~~~~~~~~~~~~~~~~~~~~~~

The values of a page that the expander has not yet popped are owed
(``avail_now`` + ``queue_count``). While the decoder keeps the value queue
filled, its last value leaves in the cycle after the pop that takes the owed
values from three to two, so a read issued two cycles before returns with the
last value and is taken by ``take_start``. In each cycle the decoder counts
the values owed after the cycle's pop (``queue_read``, and a chunk count that
arrives), and takes the bits of the expander's next two rows from its
registers (``chunk_bits[2:0]``, ``chunk_next[1:0]``, ``chunk_next_valid``,
``row_in_chunk``, ``last_row`` and ``chunk_valid``). It sets ``ahead_due``
when three values will be owed after the next cycle's pop and the row after
that is set. The next page must be ready by then, which ``pager_return``
shows a cycle before ``next_ready``. The expander is taken to step in every
cycle, as it does at one row a cycle. A set row steps with its pop, a null
row whenever its chunk is held, and the rows of a chunk still in flight count
as null.

A nullable page starts with ``ahead_tried``, ``ahead_sent`` and ``ahead_wait``
set, so the 1.0 first read by value count never goes. Until the timed read
leaves, ``origin_next`` follows the inverse of ``end_parity``, which is the
origin that the 1.0 first read takes. The read is made once a page, and the
1.0 rules take over after it. A word that returns before the last value is
held by ``hold_take`` or ``hold_move``, or dropped and read again once the
queue has room, as in 1.0. Columns without nulls keep the 1.0 timing.

The prediction holds whenever the expander steps as assumed. It fails when the
row port stalls long enough to fill the row banks, so that the walk waits on
``pair_full``, when a chunk comes late, or when the decoder falls behind with
an empty queue. The last value then leaves later, and the word returns early
and is held or read again. The read can be a cycle late only when a chunk
arrives just as its rows are needed, since such rows count as null. No data is
at risk, because the read takes its tag and origin from ``origin_next``, which
the page turn also uses. A timed read that leaves in the cycle of the last
value therefore fetches the next page's first word at the origin that the page
starts with. Note that a stalled row port fills the row banks, and the decoder
then runs ahead of the rows, so the next page is mostly staged after the
decoder has reached its last value.

Far word one value early (A)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``far_soon`` is set for the next cycle when the decoder emits a packed value
of a run that goes on and the next value starts in the last value slot before
the word end (``bit_pos[6:0]`` + w at least 128 - 2w and below 128 - w), or
when a run is promoted to such a position. It is left clear near the page end
and when a far word issued in this cycle returns in the next. It stays set
while a full value queue keeps it off the port. A 1.0 request that takes the
port in its place leaves the far word to the 1.0 ``need_far`` at the crossing,
a cycle later. A far word that returns before the window moves is dropped by
its tag, and ``need_high`` reads it again once the window has moved, so a
stalled row port only costs the read.

``far_take`` replaces the first form's ``emit`` term on the slot gate enables.
It is set when the far word returns in the next cycle and the crossing value
is certain to leave in that cycle: the value waits now behind a full queue
that this cycle's pop frees, with its data in the window, or the value before
it leaves now with the queue kept below two, the next value's data in the
window and more values to come. The low word is therefore never overwritten
while a value still needs it. In every other case the far word is dropped and
read again, as in 1.0.

``confined``
~~~~~~~~~~~~

The flag is now registered from the state that the cycle leaves (the next
``bit_pos``, the count after the cycle's value and a promoted run), so it
holds in the cycle that it describes, where the 1.0 flag was a cycle late.
``need_high`` thus no longer reads a high word that the last values do not
need, and needs no new term. The flag is left clear in a cycle in which a
chunk count arrives for the page, because the count's adder tree leaves no
time for the flag's own adders. At worst that allows the useless read again.
``hold_take`` uses the same flag, which the first form had found to make no
difference.

Each change is needed. With ``ahead_due`` held clear the boundary run reaches
995 rows per 1000 cycles. The classes with nulls lose 663 cycles in 74 passes
and the mixed trial sets 73 cycles in 5. Without ``far_soon`` in the request
it reaches 998, and the passes with run headers at word ends lose 263 cycles.
With ``far_take`` held clear it reaches 999, three passes lose a cycle each and
one page misses its staging edge. Without ``pager_return`` the boundary sweep
of seed 3 loses a cycle. Without the exact ``confined`` the sweeps of seeds 7
and 12 lose one each, because the useless high-word read at the last value
kept the next page's first chunk read off the port. Without the repeat of
``far_soon`` behind a full queue the sweep of seed 9 loses one.

Results
-------

.. list-table:: Bench on the simulator, with the twelve runs of the ECO
   :header-rows: 1

   * - RTL
     - ``test=boundary``
     - other eleven runs
     - ``test=boundary_sweep``
     - ``test=boundary_stall``
   * - 1.0
     - 997 (seed 1)
     - pass
     - 999 (seed 1)
     - pass (seed 1)
   * - first form
     - 1000 (seeds 1 to 3)
     - pass
     - 1000 (seeds 1 to 13)
     - pass (seed 1)
   * - registered form
     - 1000 (seeds 1 to 10)
     - pass
     - 1000 (seeds 1 to 12)
     - pass (seeds 1 to 3, ``+ready=30``, 95 and 99, ``+long_stalls`` with
       seeds 1 to 3)

The bench of the sign-off also passes on the registered form:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 324 s
   figures: bench_rows_per_kcycle=1000 bench_boundary_rows_per_kcycle=1000

In the runs above, checks bound to the decoder in a scratch copy of the
bench, which are not committed, found ``far_take`` set only in cycles in which
the far word returned and the crossing value left, and ``confined`` never set
where the last values did not lie in the low word. Every early word of the
boundary runs, the sweep of seed 1 and the stall runs returned in the cycle of
the page's last value, and none was held or dropped.

``make eco1-synth`` synthesizes the patched RTL with the frozen script. The
same script was run on the 1.0 RTL and on the first form. The slacks come from
a scratch timing run of each synthesized netlist at SS with the core clock
alone, ideal clocks and no wires, so they are far above those of a layout and
only compare the three.

.. list-table:: Synthesis at SS
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - estimate of the layout
     - ``u_ram.address_q``
     - ``u_ram.data_q``
     - ``tag_issue``
     - new registers, least
   * - 1.0
     - 55,888
     - 13,561
     - met, 30 ps to spare
     - 203.1 ps
     - 217.3 ps
     - 248.5 ps
     -
   * - first form
     - 55,830
     - 13,561
     - met, 28 ps to spare
     - 168.5 ps
     - 143.1 ps
     - 183.4 ps
     -
   * - registered form
     - 57,936
     - 13,585
     - met, 27 ps to spare
     - 176.7 ps
     - 187.7 ps
     - 194.9 ps
     - 183.0 ps (``far_soon``)

The 24 new registers are the four of each lane. The decoder's ``avail``
register, a 1.0 endpoint, has 119.9 ps on the same terms, so no new cone is
the decoder's longest. In synthesis the whole request cone is rebuilt, while
the ECO keeps the 1.0 gates and adds one OR gate to ``value_request`` and a
2:1 mux to each bit of ``value_address`` and ``value_tag``.

The probe of the first form, four seeds of 100 sets per class:

.. code-block:: text

   1.0:   PROBE class 2: 7 of 100 sets lose cycles, 82671 rows in 82683 cycles, 999 rows per 1000 cycles
   1.0:   PROBE class 4: 45 of 100 sets lose cycles, 82517 rows in 82575 cycles, 999 rows per 1000 cycles
   patch: PROBE class 2: 0 of 100 sets lose cycles, 82671 rows in 82671 cycles, 1000 rows per 1000 cycles
   patch: PROBE class 4: 0 of 100 sets lose cycles, 82517 rows in 82517 cycles, 1000 rows per 1000 cycles

.. list-table:: Probe of the first form
   :header-rows: 1

   * - class
     - 1.0 sets losing
     - 1.0 cycles lost
     - 1.0 worst set
     - first form sets losing
     - first form worst set
   * - 0: one column, plain
     - 0 of 400
     - 0
     - 1000
     - 0 of 400
     - 1000
   * - 1: one column, hybrid
     - 21 of 400
     - 26
     - 997
     - 0 of 400
     - 1000
   * - 2: one column, nullable, plain
     - 37 of 400
     - 53
     - 995
     - 0 of 400
     - 1000
   * - 3: one column, nullable, hybrid
     - 38 of 400
     - 53
     - 996
     - 0 of 400
     - 1000
   * - 4: one column, hybrid, width 31
     - 197 of 400
     - 251
     - 996
     - 0 of 400
     - 1000
   * - 5: six columns, hybrid, width 31
     - 201 of 400
     - 293
     - 994
     - 0 of 400
     - 1000

With ``row_tready`` high in 60 % of the cycles, 60 sets of each of the
classes 2 to 5 (seed 7) ended with every row correct and no hang on the first
form.

Failed and not checked
----------------------

The probe was not run on the registered form, because it is not committed. The
boundary sweep and the stall test stand in for it.

In the six-column width-31 class of the probe the feeder could not send a last
beat at its edge once in 400 sets with the first form (seed 1, set 96) and
twice in 400 sets on 1.0 (seed 3, sets 45 and 69). In the set of the first
form ``pg_tready`` was low for a cycle, because a far-word read that the patch
moves a cycle earlier met a beat on lane 4 and took a write cycle. The page
came one cycle late and no row was lost. The two sets on 1.0 were not traced.

A timed read that returns before the last value was not seen in any run, so
the paths that hold or read it again were not exercised on the registered
form. The stall test is not among the ECO's bench runs, which hold the twelve
that are allowed. For a nullable page the 1.0 rule still reads the next page's
first word a second time in the cycle of the last value when the word is not
held and the queue has room, which costs a port cycle there, as it does for
pages without nulls in 1.0. This happened at 165 of 916 such page turns of the
boundary run.

Not checked: equivalence, layout and setup of the ECO with the registered
form (``make eco1-patch`` and ``make eco1``), gate-level runs, coverage and
mutants. The slack of the request path after the layout edit is therefore not
known. Without
``far_take`` only three boundary passes lose a cycle, so a bench with fewer
such passes may not catch a mutant that removes it.
