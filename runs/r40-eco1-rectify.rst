r40: ECO 1 with registered decisions and rectification on the layout's nets
===========================================================================

r40 is the fourth attempt to build ECO 1 on the routed 1.0 layout. It takes
the RTL patch whose read decisions come from registers a cycle ahead (record
"ECO 1: lost cycles across page boundaries", section "Fix"), and a patch step
that changes the layout's own nets wherever the new synthesis allows it, so
that the 1.0 request logic and its buffer trees stay in place. The patched
netlist proves equal to the new synthesis, but setup at SS still misses by
510 ps, so ECO 1 stays not signed off and release 1.0 stays the signed-off
release.

The sources of ECO 1 (``eco/eco1/``, ``signoff/belfry_cpd_eco1.toml``, the ECO's
scripts in ``flow/`` and ``scripts/`` and its make targets) left the tree after
commit e725ba9, which holds them. The sweep stays as ``make boundary-sweep``.

The RTL
-------

The request into the lane buffer keeps its 1.0 expression and gains a
last-stage override from four new flops in each lane (``ahead_wait``,
``ahead_due``, ``far_soon``, ``far_take``):

.. code-block:: text

   value_request = <1.0 request> | early_request
   value_address = early_select ? early_address : <1.0 address>
   value_tag     = early_select ? early_tag : <1.0 tag>

On the bench all 12 runs pass with ``boundary_rows_per_kcycle`` 1000, and the
full sweep (``make eco1-sweep``) gives 1000 rows per 1000 cycles on the
patched RTL over 652,683 rows, against 999 on the frozen RTL (r41). Synthesis with the frozen script gives 57,936 cells, 2,048 more
than 1.0, most of them the prediction logic of the new flops.

The patch step
--------------

``scripts/eco_rectify.py`` runs inside ``make eco1-patch`` before the cone
copy. For the points that differ between the routed 1.0 netlist and the new
synthesis, it takes the layout net that reaches the most of them and whose
new value is a net of the new synthesis, or an OR, an AND-NOT or a select of
its old value with one, and moves the net's loads there. Values are judged on
4096 random patterns, 4096 patterns in which each register vector holds a
small number half the time (so that word and tag compares hold), and the
witnesses of the earlier rounds' sweeps moved onto every lane. Scan links and
ports are never moved. Points that no net settles are copied as before, and
the equivalence sweep decides each round.

.. code-block:: text

   eco_rectify: 1055 gates settle 1283 of 1284 differing points
   eco_cones: 97 endpoints changed, 24 flops added, 0 removed, 6627 cells to place, 2555 nets of the old logic reused, 1055 nets rectified
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at constants: scan_en=0

The override reaches the address, tag and request registers through single
nets of the layout, but not the lane SRAM's write-data register: each of its
128 bits is selected by two buffer trees (``OAI22`` with the write beat and
the held half beat), and a new read in a cycle in which 1.0 writes changes
both selects at once. No single net and no pair of the 40 widest nets gives
the new select, because in some states the new data input is not one that
the old mux can pass. Those 128 muxes per lane were therefore replaced one by
one with the new synthesis's cells, and their new select was copied with its
own tree.

The layout
----------

.. list-table::
   :header-rows: 1

   * - run
     - RTL patch
     - patch
     - worst setup at SS
   * - r35
     - first fix
     - cones copied, 8802 cells
     - -467 ps
   * - r36
     - first fix
     - cones copied whole, 14635 cells
     - -381 ps
   * - r37
     - 6 new flops (not committed)
     - cones copied, 7626 cells
     - -286 ps
   * - r40
     - registered decisions (24 new flops)
     - 1055 nets rectified, 97 cones copied, 6627 cells
     - -510 ps

Of the 1055 rectified nets, 912 took a net of the new synthesis whole, 129 a
select, 8 an inverted net, 4 an OR and 2 an AND-NOT. The edit placed 6627
cells, removed 4092, added 24 scan flops on chains rebalanced within one flop,
and moved 1176 load pins. After the scoped routed repair the flow reads
-509.7 ps at SS (build's ``slow_timing.txt``) and FF hold +17.5 ps. The edit
began at -444.8 ps with 9012 pins over slew or load limits, and repair fixed
those at the cost of setup.

The sign-off's slack group on this layout
(``signoff run signoff/belfry_cpd_eco1.toml --only slack``) agrees:

.. code-block:: text

   figures: period_ns=0.909 setup_slack_ns=-0.48773 hold_slack_ns=0.01682
   SIGNOFF FAIL belfry_cpd_eco1 (not signed off): 0 passed; failed: slack

The worst path starts at a lane width register of the control block, runs
through 1.0's adder chain in the decoder (reached 923 ps after the edge, with
317 ps of clock latency), then through five copied gates of the new write-data
select (about 230 ps), a new six-buffer tree to the 128 copied muxes (about
290 ps) and long wires to ``g_lane[2].u_lane.u_buffer.u_ram.data_q[42]``.

Cause
-----

Every form of the fix so far issues reads in cycles in which 1.0 writes a
beat into the one-port lane SRAM, and the SRAM then delays that write. The
write-data register's select, a 128-load tree at the end of the block's
longest path, changes with it, and the ECO cannot rebuild that tree and its
placement to 1.0's quality.

r42 tried the one form that leaves the write side alone, on the bench only:
the early requests were gated with the lane buffer's write path idle
(``~write_waiting & ~wr_valid``, no beat taken and none pending), so that an
extra read could not move a write, and held requests stayed pending. The bench
then failed ``test=boundary`` at 999 rows per 1000 cycles (15 of 16 items),
with 76 cycles lost in five passes (run headers at word ends at width 29, and
hybrid runs at width 31), and the full sweep lost one cycle (999). The timed
next-page read (``ahead_due``) was never held by a write in any run, because
both halves of the lane buffer are full at that time. The far-word read of
cause A (``far_soon``) was held in hundreds of cycles: when the ingress streams
beats back to back, the lane alternates between taking a beat and holding its
second half (``wr_ready`` is registered from ``pending``), so no cycle is free.
``wr_valid`` also comes from the ingress block as one AND gate of its
registers, a long wire into the request path. The change was not committed.

So the page-boundary fix needs port cycles that 1.0 gives to beat writes, and
with them a new write-data select for 128 registers per lane. In five attempts
(r35, r36, r37, r40 and r42) the best layout figure is -286 ps at SS (r37).
ECO 1 is therefore not made as an ECO on the 1.0 layout. Doing it needs the
lane buffer's write path to be re-timed and re-placed, which is a new layout
of the lanes rather than an ECO.

Not done: the sign-off of the ECO configuration on this layout beyond its
slack group (setup -487.7 ps, hold +16.8 ps), the views of 1.1 and the release.
