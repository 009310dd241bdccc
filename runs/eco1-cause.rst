ECO 1: lost cycles across page boundaries
=========================================

Release 1.0 loses a cycle now and then in two kinds of stream that the
boundary check does not hold: hybrid columns at widths 29 to 32 whose run
headers straddle two lane words, and nullable columns, at the page turn. The
patch ``eco/eco1/rtl.patch`` changes the decoder's read requests and one
window term, and adds one wire from the null expander to the decoder. The
staging rule of 1.0 stays as it is, so the specification and the model are
unchanged.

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

All changes are in ``hybrid_decoder``, except for the new wire from the
expander:

- ``moving`` takes a packed value one value before the crossing
  (``crossing_next``: ``bit_pos[6:0]`` at least 128 - 2w), so the far word
  lands a cycle earlier and the header is parsed by the run's second-to-last
  value (A).
- ``accept_now`` also takes the far word when it returns in a cycle in which a
  packed value crosses, since the low word is no longer needed after that edge.
- For a nullable column, ``ahead_first`` issues the early read, first try and
  later ones, in the cycle in which the page's last value will leave two cycles
  on. That is when ``values_owed`` (``avail_now`` + ``queue_count`` -
  ``queue_read``) is 3 and the expander's next row takes a value
  (``next_row_set``: ``chunk_bits[1]``, or ``chunk_next[0]`` on a chunk's or
  the page's last row). The word then returns with the last value and is taken
  by ``take_start`` (B, C). Columns without nulls keep the 1.0 timing.
  ``next_row_set`` is held clear while the walk waits for a chunk. Otherwise a
  stalled walk could keep the prediction true, and the decoder's read in every
  cycle would keep the chunk read off the port.
- ``need_high`` uses ``confined_now`` in place of the registered ``confined``.

No flop or clock gate is added or removed. The next-state logic changes for
``ahead_tried``, ``ahead_sent``, ``origin_next``, ``slot_word`` and
``slot_loaded``, and the enables of ``u_slot_gate_0`` and ``u_slot_gate_1``
change, in every lane's decoder. The request nets ``value_request``,
``value_address`` and ``value_tag`` change, so the lane buffer's arbitration
feeds different values into ``source_issue``, ``tag_issue``, ``pending``,
``commit_pending``, ``committed``, ``epoch``, ``wr_ready``, the pager's
``state``, the expander's ``request_chunk``, ``request_page``,
``request_active`` and ``chunk_flight``, and ``lane_ram``'s ``enable_q``,
``write_q``, ``address_q`` and the enable of ``u_data_gate``. The logic of
those downstream cones is unchanged.

With each change taken out of the patch in turn, the probe loses cycles
again (seeds 0 and 1). Without ``crossing_next``, 45 and 44 of 100 width-31
sets lose cycles. Without the far-word term, 1 and 3 of 100 nullable hybrid
sets lose cycles, without the nullable timing 6 to 8 of 100 nullable sets, and
with the registered ``confined`` in ``need_high`` 1 to 3 of 100 nullable sets.
A change of ``hold_take`` to ``confined_now`` was tried, gained nothing once
the read was timed, and was left out.

Results
-------

.. code-block:: text

   1.0:   PROBE class 2: 7 of 100 sets lose cycles, 82671 rows in 82683 cycles, 999 rows per 1000 cycles
   1.0:   PROBE class 4: 45 of 100 sets lose cycles, 82517 rows in 82575 cycles, 999 rows per 1000 cycles
   patch: PROBE class 2: 0 of 100 sets lose cycles, 82671 rows in 82671 cycles, 1000 rows per 1000 cycles
   patch: PROBE class 4: 0 of 100 sets lose cycles, 82517 rows in 82517 cycles, 1000 rows per 1000 cycles
   patch: PASS  bench        16 of 16 items passed
   patch: FIGURE boundary_rows_per_kcycle 1000

.. list-table:: Probe, four seeds of 100 sets per class
   :header-rows: 1

   * - class
     - 1.0 sets losing
     - 1.0 cycles lost
     - 1.0 worst set
     - patch sets losing
     - patch worst set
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

Every bench run of ``design.json`` passes on the patched copy of the RTL
(``signoff run --only bench``, 16 of 16 items, workload and boundary figures
1000). With ``row_tready`` high in 60 % of the cycles, 60 sets of each of the
classes 2 to 5 (seed 7) end with every row correct and no hang.

Failed and not checked
----------------------

In the six-column width-31 class the feeder could not send a last beat at its
edge once in 400 sets with the patch (seed 1, set 96) and twice in 400 sets on
1.0 (seed 3, sets 45 and 69). The probe run counts these as failures. In the
patched set ``pg_tready`` was low for a cycle, because a far-word read that
the patch moves a cycle earlier met a beat on lane 4 and took a write cycle.
The page came one cycle late and no row was lost. The two sets on 1.0 were not
traced.

Not checked: timing of the new paths (the expander's ``step`` through
``values_owed`` to the SRAM address register, and ``confined_now`` into
``need_high``), synthesis, equivalence and layout of the ECO, gate-level runs,
coverage and mutants. A mutant that removes the far-word term costs a cycle in
only about one nullable hybrid set in a hundred, so a bench with few such sets
may not catch it.
