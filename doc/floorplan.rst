Belfry-CPD floorplan
====================

Belfry-CPD is one flat block on ASAP7. Its six lane SRAMs stand in a row
along the north edge, its four row banks in a column in the east strip, and
its logic fills the band south of the SRAMs, the channels between them and
the east strip. Data enters at the west edge, flows east through the lanes
and the crossbar, and leaves at the east edge. This page derives the outline,
the pin plan, the macro places, the power grid and the clock tree plan. The
scripts that build them are in ``flow/``, and the checks of the placed layout
are in ``scripts/``.

.. figure:: layout.png

   The routed block of run r32 (``make picture``): lane SRAM pairs along the
   north edge, the bank column in the east strip, and the signal and clock
   wiring without the power grid.

Outline
-------

The outline comes from the first synthesis with six lanes (``LANES`` = 6), at
the SS corner in LVT and before the scan swap: 60,439 cells, of which 13,192
are flops, and 18,236 um2 of cells and macros by their LEF sizes. The macros
take 9,550 um2 of that (6 x 16.72 x 84 um and 4 x 8.36 x 33.6 um).

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - core area
     - 18,236 um2 / 0.53
     - 34,408 um2
   * - core height
     - sqrt(34,408 / 1.5), rounded up to an even number of 0.27 um rows
     - 151.740 um (562 rows)
   * - core width
     - 34,408 um2 / 151.740 um, rounded up to the 0.054 um site
     - 226.800 um (4,200 sites)
   * - core margin
     - 8 rows on each side, for the pins and the grid's edge
     - 2.16 um
   * - die
     - core plus margins
     - 231.120 x 156.060 um (36,069 um2)

The outline is fixed in ``flow/settings.tcl``. It grows only with a written
reason in ``runs/``.

Pins
----

Pins sit on M4 on the west and east edges and on M5 on the south edge, at
least two tracks apart. The clocks sit on M5 at the north midpoint, where the
trunk starts south over the SRAM row.

Release 1.0 placed the pins by these sides and the pin placer's order. The
chip has placed four copies of 1.0, so from release 2.0 the floorplan places
every pin at exactly 1.0's layer, shape and place, read from the footprint
reference ``runs/handoff/footprint-1.0.txt``, and ``make footprint`` compares
each release's abstract with it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - stretch
   * - west
     - ``pg_*`` (262 pins)
     - the band south of the SRAM row, where the ingress sits
   * - east
     - ``row_*`` (267 pins)
     - the whole edge
   * - south
     - ``ahb_*``, ``scan_*``, ``test_mode``, ``core_rst_n``, ``hresetn``
       (106 pins)
     - the whole edge
   * - north
     - ``core_clk``, ``hclk``
     - the midpoint, 2 um apart

Macros
------

``flow/macros.tcl`` finds the macros by their cells and sorts them by name,
so lane *n* and bank *n* take their planned places whatever order the netlist
has. Every macro is R0 or MY and fixed.

The lane SRAMs form three mirrored pairs along the north edge, 1 um below the
core's top and starting 8 um from its west edge. In each pair the even lane
is MY and the odd lane R0, so the pins of both (all on one edge of the macro)
face a shared channel of 13 um. The lane logic of the pair sits in that
channel and in the band south of it. The pairs stand 2 um apart, back to
back, so no rows remain between them. The script places six to eight lanes
the same way.

.. list-table::
   :header-rows: 1

   * - item
     - x from the core's west edge (um)
     - width (um)
   * - west offset
     - 0
     - 8.00
   * - pair k = 0, 1, 2: SRAM, channel, SRAM
     - 8.00 + 48.44 k
     - 16.72 + 13.00 + 16.72
   * - gap between pairs
     -
     - 2.00
   * - end of the SRAM row
     - 151.29
     -
   * - east strip
     - 151.29 to 226.80
     - 75.51

The east strip is 75.51 um wide. It holds the crossbar and the ordered merge
next to the SRAM row (58.1 um), then the bank column (8.36 um), and a 9 um
column of the row output slice at the east edge. The four row banks stand in
one column centred on the core's height, 4 um apart, R0, so their pins face
west toward the crossbar and the merge. The band south of the SRAM row is
66.7 um tall and holds the ingress at the west edge, the write bus that
runs east under the lanes, and the AHB slave and the fabric domain at the
south centre.

Halos and blockages
-------------------

Rows stop 1 um short of every macro on each side, which is the halo. No cell
can sit against a macro's pins, and the rows in a channel are 11 um wide. A
soft placement blockage covers the mouth of each channel, 6 um to each side
of the SRAM row's south edge. It keeps the global placer from packing the
mouth, through which every pin of the pair routes, while the legalizer may
still use it.

The SRAMs block M1 to M4 only. Signals cross them on M5 to M7, and no signal
uses M8 or M9.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - sparse straps, vertical
     - 0.216
     - 5.4
   * - M5 over SRAMs
     - straps over each SRAM's M4 supply pins
     - 0.12
     - 4.0
   * - M5 over banks
     - straps over each bank's M4 supply pins
     - 0.12
     - 1.0
   * - M6
     - sparse straps, horizontal, midway between M8 straps
     - 0.288
     - 10.0
   * - M7
     - via landings of the M5 to M8 stacks only
     -
     -
   * - M8
     - mesh, horizontal, to the block's edge
     - 1.6
     - 10.0
   * - M9
     - mesh, vertical, the block's supply pins, to the block's edge
     - 1.6
     - 12.5

M6 and M8 both run east-west, so the mesh joins the grid where the vertical
M5 straps cross M8, through via stacks whose M6 and M7 shapes are landings
only. M7 carries nothing else of the grid, so the clock trunk keeps it. The
stacks from M5 to M8 and the vias from M8 to M9 are arrays at a cut pitch of
0.114 um, because the default arrays break the kit's via spacing. M8 and M9
get a resistance of 8.4e-3 and 8.9e-3 kohm/um in the flow, because the kit
gives them none and the grid analysis stops without it.

Each M6 strap lies midway between two M8 straps, so every crossing of an M5
strap with M8 has room for its stack. The straps over the SRAMs and banks
join M8 through stacks of their own, so a macro's current does not cross the
thin M6 straps. The M5 pitch keeps every cell within 2.7 um of a strap along
its rails, and the M5 width halves the run from the nearest stack, which
matters for the large clock buffers. The banks' supply nodes dropped twice
as much as the SRAMs' through their own pins, so their straps stand every
1 um.

The chip feeds the grid on the M9 straps, under 16 um bumps 50 um apart for
each rail. Each pad lies midway between two M9 straps of its rail, and the
VSS pads sit in rows midway between the VDD rows, from a row on the
block's south edge, and 6.25 um east of the VDD pads. A pad that overhangs
the block's edge feeds only the straps under its part inside the block.
``scripts/bump_sources.py`` writes the feed points of this plan from the
routed DEF: three points along each strap under a pad.

Clock tree
----------

Both clock pins sit at the north midpoint. The core root buffer stands
beside its pin, and its net runs on M7 south over the SRAM row to the first
level in the band. The tree branches on M5 to M7 and ends in leaf buffers
that the tree builder places. Only the nets below the leaf buffers use M2
to M4. There is one level of clock gating, by the ``clock_gate`` wrappers.
Port registers are not gated.

The tree is built by the tree builder from a BUFx24 root at the port, with
BUFx4 to BUFx16f buffers and a slew aim of 34 ps at the registers. BUFx16f
joined the list in release 3.1. With BUFx12 the largest, the latest gated
path of run r61 spent 154.3 ps in the four levels above its clock gate,
over their 152.6 ps, because one BUFx12 level took 40 ps with its wire. A
slew aim of 32 ps instead deepened the tree to ten levels and moved the mean
insertion 16 ps (run r63). The
budget follows from the structure that these settings give. Each leaf
buffer drives up to 64 sinks, so the 13,394 register clock pins need about
800 leaves. Above them each level fans out three to six ways at the slew
aim, which takes six or seven levels from the root down to the registers.
A clock gate takes the place of one level, because the tree builder
balances a gated branch against the free ones. The plan therefore allows
at most eight levels below the root, and each level, a clock gate
included, costs about its output transition, 35 ps at SS with the wire to
the next level. The root buffer drives its long net to the first level and
five to seven macro taps, and takes 37 ps. The table gives the budget of the
deepest path. Release 1.0 planned 35 ps for the root and 5 ps for the leaf
wire. Its root came in at 37.1 ps, and the roots of the 2.0 layouts at
38.2 to 39.0 ps, over that share, while the leaf wires never passed 1.6 ps,
so 2.0 moves 2 ps from the leaf wire to the root and keeps the total
(record r45 and r46).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - budget at SS (ps)
   * - port to root buffer
     - BUFx24
     - 37
   * - eight levels, a clock gate in place of one of them
     - BUFx4 to BUFx24, ICGx2 to ICGx5
     - 280
   * - leaf wire and pin
     -
     - 3
   * - total, raw
     -
     - 320
   * - total with the 1.09 derate
     -
     - 349

``make clock-stages`` traces every register's clock path on the routed
layout at SS, TT and FF. It fails when a register sits more than eight
levels below the root, or when the mean or the latest arrival exceeds
350 ps at any corner. At SS it splits the latest gated path into the root,
the levels above the gate, the gate, the levels below it and the leaf wire,
and holds each part to its share of the budget with the derate. In run r32
(commit e182cb7, ``make signoff``) the registers sat seven or eight levels
below the root at every corner. Its latest gated path at SS came in as
follows (built, then budget with the derate, in ps): root 37.1 and 38.2,
four levels above the gate 146.4 and 152.6, the gate 18.1 and 38.2, three
levels below the gate 98.0 and 114.5, leaf wire 1.5 and 5.5, total 301.1 and
348.8. The mean insertion of the 13,394 registers at SS was 286.0 ps.

A trunk of the plan's own was tried at the clock tree stage on the r28
placement: a root and two levels of BUFx12 placed by query at the centroids
of four equal groups of sinks, with the tree builder working below the four
taps. Built as separate trees, the taps and the gated branches were not
balanced against each other (setup skew 320 ps). Built in two passes, gated
nets first, each tap balanced its own registers, but the taps arrived 50 ps
apart and the mean insertion at the tree stage rose to 370 ps, over the
350 ps limit, because the tree builder still needed four to nine levels
below each tap (run r29). The tree builder's own top was kept.

The fourteen macro clock pins (six lanes and two on each bank) are left off
the tree while it is built, so they do not deepen it. Each macro then gets
a chain of buffers of its own, fed from an upper stage of the ungated
branch nearest to it, which clocks it at least 40 ps before the mean
register at FF. The registers beside the macro pins take the setup cost,
and skew rather than delay cells meets the macros' hold. No macro hangs
behind a clock gate.

The macro taps are aimed 100 ps ahead of the mean register at SS, and a tap
moves up its branch until it is within 10 ps of that aim. Tap buffers
(BUFx24) stand every 60 um. A tap that climbs gains a buffer wherever a
wire between two of its buffers would pass 75 um, because 1.0's taps drove
up to 73 um within the 45 ps clock slew limit and a 100 um wire of the
first 2.0 layout reached 100 ps. A tap buffer between the ends of its chain
that falls on a lane SRAM stands in the middle of the nearest channel, over
the channel's VDD strap. The rows above the SRAMs lie inside their halo, so
the chains that run along the north edge to lanes 0 and 1 left their
buffers to the legalizer, which packed them into the corners of the channel
between lanes 2 and 3 beside those lanes' final taps. The halo also clips
that channel's outer VDD straps, and three BUFx24 there, 5 um from the one
strap left, gave 2.19 % of VDD drop in run r61. In run r32 the least lead
was 50.4 ps at FF. Each bank's read
and write clock pins (``rclk`` and ``wclk``) sit on one net, and the
insertion check traces the six lane pins and the four ``rclk`` pins, since
the timer lists one clock pin of each bank. The ``wclk`` pins take their
arrival from the same net 0.14 um away, and the sign-off's hold check
times the write inputs against them.

Spare cells
-----------

The block carries unused gates and flops so that a logic fix found after
tape-out can be made by changing metal only. A change that re-wires spare
cells alters only metal and via layers, so the base layers of the block
stay as taped out and only the metal masks are made again. Signals route on
M2 to M7, so such a change touches V1 and M2 to M7, while M1, which holds
the cells' pins and rails, stays with the base layers.

``flow/spares.tcl`` adds the spares at placement, after the scan chains are
stitched, so that none joins a chain. It adds one group of 20 cells and a
tie cell for about every 2,000 logic instances, so that the spares make
about 1 % of the logic. The sizes are set in ``flow/settings.tcl`` with the
other placement settings. Every group holds the same cells.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx2``
     - 4
     - inverters, also the select inverter of a mux
   * - ``BUFx2``
     - 2
     - buffers, delay on a hold fix
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - two-input logic
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - and-or and or-and terms, or AOI21 and OAI21 with one input tied
   * - ``AO22x1``
     - 2
     - 2:1 mux with a spare inverter on the select, since the kit has no
       MUX2 cell
   * - ``SDFHx1``
     - 2
     - flops
   * - ``TIELOx1``
     - 1
     - holds every input of the group low

The groups are placed where fixes are most likely, and spread over the rest
of the standard-cell area. The script finds each place by query from the
macros and the cells, never from typed coordinates.

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - place
   * - lane band
     - one per lane and one per SRAM pair channel
     - the centroid of each lane's cells (``g_lane[n]``), and the middle of
       each channel between the two SRAMs of a pair
   * - merge
     - 4
     - a ring of 15 um radius about the centroid of the merge's cells
       (``u_merge``), where the merge, the crossbar and the bank inputs meet
   * - grid
     - the rest
     - a square grid over the core whose pitch gives the remaining groups
       one cell each of the standard-cell area; points on a macro are dropped

Each group takes the four rows near its point that have the most free width
in an 8 um window, and each cell goes to the first free stretch that holds
it. The detailed placer then legalizes them with the other cells. In the
placement of commit 11065f1 (``make place``) the script made 36 groups of
21 cells, 756 spare cells for 76,813 logic instances: 9 in the lane band, 4
about the merge and 23 on a 30.5 um grid. The routed block of the same
commit (``make final``) held all 756, each on its placed cell, and the
spare flops sat under leaf buffers of the ``core_clk`` tree.

Every input of a spare gate, and the D, SE and SI pins of each spare flop,
are tied low through the group's tie cell, so that no gate input sits
straight on a rail. The gates, the tie cells and the tie nets are
``dont_touch``, so repair, the clock tree, hold repair and routing neither
remove nor resize them. The flops cannot be ``dont_touch``, because the
clock tree builder stops on such a flop. With their inputs tied they have
no timing path for repair to change.

The spare flops hang on ``core_clk`` and become leaves of its tree. With a
tied clock the timer would list them as unclocked registers, and a fix that
used one would have to add it to a built tree, which a metal-only change
cannot balance. On the clock, a spare flop is already balanced, so a fix
only connects its D and QN. The 72 flops add about 0.5 % to the tree's
13,561 registers.

Spare cells are the top-level instances named ``spare_<group>_<cell>_<n>``,
and each group's tie cell and net are ``spare_<group>_tie``. The RTL has
registers of its own called ``spare_q`` inside ``u_output``. These are logic,
and the checks do not count them as spares. The checks treat the spares as
follows.

.. list-table::
   :header-rows: 1

   * - check
     - rule for spare cells
   * - ``scripts/check_floorplan.py``
     - Fails with no spare cells, and when a spare flop's SI or QN pin meets
       anything but spare cells or a chain ends on a spare flop. Reports the
       spare cells, groups and flops.
   * - ``scripts/check_vt.py``
     - Leaves spares out of the specification's SLVT share, with taps, fill,
       decap and macros, and reports them apart. The spares that a change
       used (``--used``) count as logic.
   * - ``scripts/check_utilization.py``
     - Counts spares in the placed area, since they hold rows, and reports
       their share apart.
   * - ``scripts/check_spares.py``
     - Compares the spares of the placed DEF with a later DEF, and fails on
       a spare that is removed, resized, added or unplaced. With ``--used``
       it names each spare that a change used and fails on one that is no
       spare of the layout.

The netlist of the equivalence check keeps the spares. They drive no
output, and the check passes with them in place.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change on the spares keeps every cell of the taped-out layout where it is,
so only masks from V1 up can change. Release 2.1 changed V1 to M4 only, and
its method is the one to reuse. Its scripts stay in the tree, and its make
targets (``eco2-reference``, ``eco2``, ``eco2-final``, ``eco2-masks``) run
at commit aad9f29:

#. Rebuild the released layout from its commit and compare it with the
   committed digest of its layers and placement (``runs/reference-2.0``).
   The change stops on any difference, because masks made on another base
   would not fit the wafers.
#. Find the change by query. ``scripts/eco2_plan.py`` simulates the fan-in
   of the changed registers in the routed netlist against the synthesis of
   the patched RTL, finds the gate inputs that take the new terms by their
   function, never by net name, and picks each source net among the nets
   that carry the needed signal, directly or through buffers and inverters.
   A source must lie within M1 to M4 and must not be a port net, and a
   stronger driver wins over a nearer one, because an x1 gate reaches the
   70 ps slew limit on the wire to a group 15 um away.
#. Build the logic from the nearest group that holds the cells. Every input
   of a used gate is wired by the change, and a net that leaves the group is
   driven by a ``BUFx2`` or an ``INVx2``. The script checks the edited
   netlist against the patched synthesis on 4,096 random states before it
   writes the edits.
#. Route the touched nets on M2 to M4 (``flow/eco2.tcl``). The router moves
   wires of other nets to make way, so in a scratch session every other net
   with wire near the change becomes a special net whose shapes the router
   keeps. Each new V1 via keeps its M1 enclosure inside the pin, so M1 stays
   as taped out. The routed nets are spliced into the layout, which is read
   back and checked for opens and rule violations.
#. Check what was held. ``scripts/check_held_wires.py`` compares every
   other net, the pins, the supply wiring and the components with the
   released layout, the ``[frozen]`` table of the sign-off holds V4 to M9,
   the clock tree and the base layers, and ``scripts/layout_digest.py masks``
   compares the new GDS with the reference, layer by layer, fails on any
   change outside V1 to M4 and lists the masks that change.

Filler cells stay as they are, since every used spare was placed with the
block. The spare and Vt checks take the list of used spares (``--used``):
the spare check names them, and the Vt check counts them as logic.

Release 2.1 used ten spares of group 17, the nearest group that held the
cells, 13.5 um from the gates that the change re-pins (record r50):

.. list-table::
   :header-rows: 1

   * - spare
     - job
   * - ``spare_17_NOR2x1_10``, ``spare_17_INVx2_1``
     - the live transfer's size is 2 or 3 (``ahb_hsize[2]`` or
       ``ahb_hsize[1]`` set)
   * - ``spare_17_NOR2x1_11``, ``spare_17_INVx2_2``
     - the live transfer is a write or a held transfer is pending
   * - ``spare_17_NAND2x1_7``, ``spare_17_NAND2x1_8``
     - the same two terms of the held transfer
   * - ``spare_17_OAI22x1_15``
     - the narrow read, live or held
   * - ``spare_17_BUFx2_5``
     - drives the narrow read out of the group, to the size check's OR
   * - ``spare_17_NOR2x1_12``, ``spare_17_INVx2_3``
     - bit 0 of the read value OR the ID select, to the hold mux of
       ``hrdata_q[0]``, so ID reads version 0x03

The other ten cells of group 17 keep their inputs on its tie net, and the
other 35 groups are unused.
