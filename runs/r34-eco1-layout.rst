r34 to r37: ECO 1 on the routed 1.0 layout
==========================================

These runs built ECO 1 from the patches in ``eco/eco1`` on the routed, filled
database of release 1.0 (rebuilt by ``make`` from the frozen sources, its DEF
byte for byte equal to that of r32). They found that the page-boundary fix
holds the row rate but, in its present form, cannot close setup as an ECO.
ECO 1 is therefore not signed off, and release 1.0 stays the signed-off
release.

The sources of ECO 1 (``eco/eco1/``, ``signoff/belfry_cpd_eco1.toml``, the ECO's
scripts in ``flow/`` and ``scripts/`` and its make targets) left the tree after
commit e725ba9, which holds them. The sweep stays as ``make boundary-sweep``.

The bench first
---------------

The testbench patch adds the run ``test=boundary`` (record "ECO 1: lost cycles
across page boundaries" gives the classes). r34 ran the sign-off's bench group
with the patched testbench on the frozen RTL and on the patched RTL
(``signoff run signoff/belfry_cpd_eco1.toml --only lock,design,bench``, and the
same configuration pointed at an unpatched RTL copy):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=boundary``
     - ``boundary_rows_per_kcycle``
     - other eleven runs
   * - frozen 1.0
     - BENCH FAIL: nulls at 10 % (six columns and one), 50 %, null rows at
       page edges, hybrid width 31, trial sets 2, 7, 9, 13, 35, 43 (mixed)
       and 94, 189, 190 (hybrid) below one row a cycle
     - 997
     - pass
   * - patched
     - pass
     - 1000
     - pass (16 of 16 items)

The trial set that lost the most lost 3 cycles (mixed trial 35, width 24,
hybrid with 25 % nulls, 994 rows per 1000 cycles). The bench's full sweep
(``+test=boundary_sweep``, every width in both encodings, each null density,
60 mixed and 200 hybrid trial sets) was only tried outside any make target,
and its figures are not recorded. A make target for the sweep, and its runs
on the frozen and the patched RTL, were not done.

The patch
---------

``make eco1-patch`` synthesized the patched RTL with the frozen script and
compared it with the routed 1.0 netlist. Random boundary patterns found 793
changed endpoints; the equivalence sweep of the patched netlist listed 727
more (decoder window registers such as ``bit_pos``, ``cur_left``, ``head_pos``
and ``slot_word``, the slot gate enables, the expander's request registers),
and 174 of those still differed after their cones were replaced with nets
taken over by value, so they were copied down to registers and ports. The
third round proved equal:

.. code-block:: text

   eco_cones: 1518 endpoints changed, 0 flops added, 0 removed, 8802 cells to place, 3314 nets of the old logic reused
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0

755 of the 1518 endpoints are the write-data registers of the lane SRAMs
(``u_ram.data_q``), whose select follows the decoder's port request.

The layout edit
---------------

``make eco1`` then placed the 8802 cells beside their loads with every start
cell locked (98 % within 5 um of a connected cell), connected 4673 inputs to
the nearest buffered copy of their net, removed 6724 cells of the old cones,
routed the edit and ran the routed setup repair at SS limited to the 3575
touched registers.

.. list-table::
   :header-rows: 1

   * - run
     - RTL patch
     - cells placed
     - worst setup at SS after repair
     - pins over slew or load
   * - r35
     - as committed
     - 8802
     - -467 ps
     - 3019
   * - r36
     - as committed, cones copied whole with no net taken over
     - 14635
     - -381 ps after one round
     - 16988
   * - r37
     - reworked decision terms with 6 new flops (not committed)
     - 7626
     - -286 ps
     - 3712

The worst path of r35 runs from ``g_lane[4].u_lane.u_decoder.page[0]``
through the decoder's address adder, which the layout keeps and reaches about
720 ps after the clock, into the new request logic, and from there over a
select net with a fanout of 128 (INVx8 driving 39 loads, BUFx4 driving 30,
up to 195 ps of slew) to ``u_ram.data_q[116]``. In 1.0 that adder path into
``u_ram.address_q`` had 38 ps of slack. Synthesis of the patched RTL
estimates the clock met with 28 ps to spare, but that estimate rests on a
fresh structure, which the ECO cannot give the logic that it keeps.

Cause and next step
-------------------

The fix moves the lane SRAM port request, which sits at the end of the
block's longest path, and so changes every register that the port feeds.
The layout flow itself was seen to work on a test patch (a flop added to
each lane's pager): the frozen, equivalence, slack, electrical, clocks,
crossings, routing, IR, DRC and LVS groups passed on it, and the project's
chain, scan shift, reset and clock stage checks passed on its layout. The
next attempt must take the new decisions from registers a cycle earlier, so
that no new term lies on the port request path, and keep the data-path
registers out of the changed set.

Not done: the sign-off of the ECO configuration beyond the groups above,
mutants and coverage on the patched RTL, the views of 1.1 and the release.
