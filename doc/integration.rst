Integration notes
=================

Belfry-CPD is delivered as a hard block for the query pipes of the NIC, and
the chip carries four copies. This document gives what chip integration
needs to rebuild the block's views, place and connect a copy, clock it, time
it at the chip, test it and feed its supply. Every figure names the run that
gave it. Release 3.1 (commit 52fa3bd) mends two more faults of the page
ingress and is laid out again inside the footprint of release 1.0 (commit
e182cb7), as release 3.0 (commit 18087aa) was. Release 2.1 was a metal-only
change on release 2.0 (commit e57c7ff). The next section gives what 3.1
changes for the chip, from run r65 (``make signoff`` from a clean checkout)
and the release run r66. The three sections after it give what 3.0, 2.1 and
2.0 changed. The later sections describe the
block as the releases have it, and where a figure differs they give 1.0's
from run r32 unless a row names r47.

Release 3.1 for the chip
------------------------

Release 3.1 keeps every lane at one row a cycle when the DMA engine sends a
page's beats as fast as ``pg_tready`` allows right up to the page's latest
staging edge, and it takes beats that alternate between two lanes at one a
cycle, where 3.0 took 4 in 5. The staging rule, the ordering rules, the
ports and the registers are 3.0's, and the ID register reads version 0x05.
Software that reads the ID to tell the releases apart must take 0x05. The
DMA engine needs no change.

The block was laid out again, so every mask is new. The abstract keeps 1.0's
outline and every signal pin's layer, shape, edge and order (``make
footprint`` passes), and every placed copy takes 3.1 without a move.

.. list-table::
   :header-rows: 1

   * - item
     - 3.0 (r57)
     - 3.1 (r65)
   * - outline, pins, abstract
     - 231.120 x 156.060 um, 637 signal pins
     - the same; ``make footprint`` passes
   * - masks
     - all new against 2.1
     - all new
   * - ``core_clk`` mean insertion at SS / TT / FF
     - 291.5 / 214.8 / 171.8 ps
     - 281.2 / 209.4 / 169.5 ps
   * - ``hclk`` mean insertion at SS / TT / FF
     - 151.6 / 110.8 / 87.9 ps
     - 160.5 / 120.5 / 98.1 ps
   * - least macro clock lead at FF
     - 49.3 ps
     - 49.3 ps
   * - worst setup slack at SS, hold slack at FF
     - +47.4 ps, +14.0 ps
     - +28.6 ps, +14.1 ps
   * - ``hclk`` worst setup slack at SS, hold slack at FF
     - +509.8 ps, +14.7 ps
     - +462.2 ps, +15.6 ps
   * - power at TT, workload activity
     - 83.3 mW; 40.4 mW with the macros at the estimates
     - 83.4 mW; 40.5 mW with the macros at the estimates
   * - static IR drop, VDD / VSS
     - 1.83 % / 1.61 %
     - 1.66 % / 1.61 %

The mean ``core_clk`` insertion lies 4.8 ps earlier than 1.0's at SS and
0.7 ps later at FF, within the 10 ps that the chip's balance of the DMA and
filter engines allows, so the chip needs no new balance of ``core_clk``;
against 3.0 it moved 10.3 ps earlier at SS and 2.3 ps at FF. The ``hclk``
tree arrives 8.9 ps later than 3.0's at SS. Replace the Liberty, SPEF, SDC,
netlist and GDS views of every copy with 3.1's, and time the chip again with
them. The port budgets of ``pg_`` and ``row_`` count from 3.1's mean
register arrival. Budget 40.5 mW a copy at TT (record r65-macro-power).

Release 3.0 for the chip
------------------------

Release 3.0 keeps every page that the DMA engine sends while an apply is
pending. While the core takes the apply's load, for 4 core cycles up to the
commit, ``pg_tready`` is low and the beats that the ingress already holds
wait, and they are judged under the new shadow. 2.1 could discard such
beats, drop a page and set ERROR. A beat that waits for its lane's SRAM port
no longer holds back beats for other lanes, so a page staged by the staging
rule reaches its lane in time whatever other columns send, and
``pg_tready`` falls once the ingress holds four beats. The staging rule, the
ordering rules, the ports and the registers are 2.1's, and the ID register
reads version 0x04. Software that reads the ID to tell the releases apart
must take 0x04. The DMA engine needs no change.

The block was laid out again, so every mask is new. The abstract keeps 1.0's
outline and every signal pin's layer, shape, edge and order (``make
footprint`` passes), and every placed copy takes 3.0 without a move.

.. list-table::
   :header-rows: 1

   * - item
     - 2.1 (r51)
     - 3.0 (r57)
   * - outline, pins, abstract
     - 231.120 x 156.060 um, 637 signal pins
     - the same; ``make footprint`` passes
   * - masks
     - V1, M2, V2, M3, V3, M4 new against 2.0
     - all new
   * - ``core_clk`` mean insertion at SS / TT / FF
     - 282.3 / 207.1 / 164.8 ps
     - 291.5 / 214.8 / 171.8 ps
   * - ``hclk`` mean insertion at SS / TT / FF
     - 140.0 / 104.5 / 84.8 ps (r47)
     - 151.6 / 110.8 / 87.9 ps
   * - least macro clock lead at FF
     - 45.3 ps
     - 49.3 ps
   * - worst setup slack at SS, hold slack at FF
     - +36.4 ps, +18.7 ps
     - +47.4 ps, +14.0 ps
   * - ``hclk`` worst setup slack at SS, hold slack at FF
     - +577.5 ps, +18.7 ps
     - +509.8 ps, +14.7 ps
   * - power at TT, workload activity
     - 84.4 mW; 41.5 mW with the macros at the estimates (r47)
     - 83.3 mW; 40.4 mW with the macros at the estimates
   * - static IR drop, VDD / VSS
     - 1.51 % / 1.60 %
     - 1.83 % / 1.61 %

The mean ``core_clk`` insertion lies 5.5 ps later than 1.0's at SS and 3.0
ps at FF, within the 10 ps that the chip's balance of the DMA and filter
engines allows, so the chip needs no new balance of ``core_clk``; against
2.1 it moved 9.2 ps at SS and 7.0 ps at FF. The ``hclk`` tree arrives 11.6
ps later than 2.0's at SS. Replace the Liberty, SPEF, SDC, netlist and GDS
views of every copy with 3.0's, and time the chip again with them. The
port budgets of ``pg_`` and ``row_`` count from 3.0's mean register arrival.
The worst ``core_clk`` setup path runs from ``pg_tvalid`` to the ingress's
input register, inside the specification's 360 ps input budget. Budget
40.4 mW a copy at TT (record r57-macro-power).

Release 2.1 for the chip
------------------------

Release 2.1 serves byte and halfword AHB reads as word reads, with the
response, wait states and data that a word read to the same address gets in
the same state, where 2.0 answered them with ERROR. Narrow writes and sizes
above a word still get ERROR, and the ID register reads version 0x03. The
interface document, section "AHB-Lite slave", gives the rule. A processor's
byte or halfword load of a status register or a debug port's narrow read now
completes, and software that read the ID to tell 2.0 from 1.0 must also take
0x03.

The change was made on the spare cells of the taped-out 2.0 layout, so the
chip needs new masks for V1, M2, V2, M3, V3 and M4 only. The base layers, M1
and V4 to M9 are as taped out, every cell is where 2.0 placed it, and the
clock tree is 2.0's. The list of masks that change comes with the hand-off
(``masks.txt``).

.. list-table::
   :header-rows: 1

   * - item
     - 2.0 (r51)
     - 2.1 (r51)
   * - outline, pins, abstract
     - 231.120 x 156.060 um, 637 signal pins
     - the same; 2.0's abstract, and ``make footprint`` passes
   * - masks
     - all
     - V1, M2, V2, M3, V3, M4 change; XOR area 6.4 um2 in all
   * - ``core_clk`` mean insertion at SS / TT / FF
     - 282.3 / 207.1 / 164.8 ps
     - the same
   * - ``hclk`` worst setup slack at SS, hold slack at FF
     - +577.6 ps, +18.4 ps
     - +577.5 ps, +18.7 ps
   * - power at TT, workload activity
     - 84.4 mW
     - 84.4 mW
   * - static IR drop, VDD / VSS
     - 1.51 % / 1.60 %
     - 1.51 % / 1.60 %

The netlist, the SPEF, the timing views and the GDS are new. Replace the
Liberty, SPEF, SDC and netlist views of every copy with 2.1's, and time the
chip again with them. The clock arrival at the block's registers is 2.0's,
so no clock balance changes. The paths that the change touches are on
``hclk`` and end at the response and read-data registers of the AHB slave,
which keep over 570 ps of setup slack at SS.

Release 2.0 for the chip
------------------------

Release 2.0 holds one row a cycle across every page boundary that the
staging rule allows, in nullable and hybrid columns too. The staging rule,
the ports, the registers and the protocols are those of 1.0, and the ID
register reads version 0x02 in place of 0x01. The block was laid out again
inside 1.0's footprint, so every copy that the chip has placed takes the 2.0
abstract without a move, while the timing views, SPEF, netlists, GDS and
power are new and must replace 1.0's.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 (r32)
     - 2.0 (r47)
   * - outline, origin, pins (name, direction, layer, shape, edge, order)
     - 231.120 x 156.060 um, 637 signal pins
     - the same; ``make footprint`` passes
   * - ``core_clk`` mean insertion at SS / TT / FF
     - 286.0 / 211.0 / 168.8 ps
     - 282.3 / 207.1 / 164.8 ps
   * - ``core_clk`` earliest to latest at SS
     - 271.7 to 301.1 ps
     - 270.1 to 304.3 ps
   * - ``hclk`` mean insertion at SS / TT / FF
     - 163.8 / 122.8 / 99.6 ps
     - 140.0 / 104.5 / 84.8 ps
   * - least macro clock lead at FF
     - 50.4 ps
     - 45.3 ps
   * - power at TT, workload activity
     - 84.4 mW; 41.4 mW with the macros at the estimates
     - 84.4 mW; 41.5 mW with the macros at the estimates
   * - static IR drop of the block, VDD / VSS
     - 1.80 % / 1.62 %
     - 1.51 % / 1.60 %
   * - worst setup slack at SS, hold slack at FF
     - +38.0 ps, +16.8 ps
     - +35.7 ps, +18.4 ps
   * - spare cells
     - none
     - 756 in 36 groups (floorplan document, "Spare cells")

The mean ``core_clk`` insertion moved 3.7 ps earlier at SS and 4.0 ps at FF,
within the 10 ps that the chip's balance of the DMA and filter engines
allows, so the chip needs no new balance of ``core_clk``. The ``hclk`` tree
arrives 23.8 ps earlier at SS and 14.8 ps at FF. The AHB budgets are
1.25 ns each way and were not balanced against the block's tree; if the
chip's fabric timing counted on 1.0's ``hclk`` arrival, take the new figures.
Replace the Liberty, SPEF and SDC views of every copy with 2.0's, and time
the chip again with them; the port budgets of ``pg_`` and ``row_`` count
from 2.0's mean register arrival.

Views
-----

Nothing that ``make`` builds is kept in the repository. The views rebuild
from a clean checkout with the installed tools named in ``tools/README.rst``
and the ``signoff`` command. ``make views`` and ``make handoff`` build
release 3.1 into the folders below. The views of 3.0, 2.1 and 2.0 build from
their own commits, 7235a0d, aad9f29 and e57c7ff, with the same targets.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/``
     - how it is built
   * - layout
     - ``belfry_cpd.gds``
     - ``make final``: the routed, filled layout merged with the cell and
       macro layouts
   * - routed database
     - ``belfry_cpd.odb``
     - ``make final``: the database after the routed repair stages
   * - LEF abstract
     - ``belfry_cpd.lef``
     - ``make views`` (``flow/write_abstract.tcl``): the die, every signal
       pin on its planned edge and layer, the VDD and VSS pins on the M9
       straps, and obstructions over the layers that the block uses
   * - Liberty timing views
     - ``belfry_cpd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``make views`` (``flow/write_liberty.tcl``): one corner to a session,
       from the sign-off SPEF of that corner, the grade's derates and an SDC
       without ``set_driving_cell``
   * - routed netlist
     - ``belfry_cpd.v`` (no supply pins), ``belfry_cpd.pg.v`` (with them)
     - ``make views``, from the routed database
   * - parasitics
     - ``belfry_cpd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - copied from the sign-off run's extraction, so timing at the chip
       reads the same parasitics as the block's sign-off
   * - constraints
     - ``belfry_cpd_func_SS.sdc`` and the other five of ``func`` and
       ``shift`` at SS, TT and FF
     - ``make views`` (``flow/write_sdc.tcl``): each mode as signed off,
       with the grade's derates and the port budgets as delays against the
       clock pin of the register that the sign-off takes as the mean
       arrival at that corner (``-reference_pin``), written whole so that it
       reads without the project's other files

``make views`` needs the sign-off's parasitics, so it runs after ``make
signoff``. It then checks the abstract against the floorplan
(``scripts/check_abstract.py``) and the SS and FF Liberty views against the
block's own timing (``scripts/check_views.py``). ``make handoff`` adds the
sign-off timing reports of each mode and corner, the port budgets, the IR
drop of each rail, the power by group and the clock trunk report into
``build/handoff/``, writes a manifest of the folder and checks the folder
against it. Short excerpts of each report are kept in ``runs/handoff/``
(1.0), ``runs/handoff-2.0/``, ``runs/handoff-2.1/``, ``runs/handoff-3.0/``
and ``runs/handoff-3.1/``.

The timing views carry a setup and a hold arc at each input and a late and
an early clock-to-output arc at each output, against ``core_clk`` or
``hclk``. The setup and hold arcs carry the grade's derates. The
clock-to-output arcs carry none, because the timer writes them underated
(``tools/README.rst``). Derate the block's cell at the chip as a kit cell
of the same corner, with the grade's cell derates: late 1.09 at SS and 1.05
at TT and FF, early 0.92 at FF and 0.95 at SS and TT (5 % OCV, and aging
as the specification's section "Timing budget" sets it). Do not add the
10 % that the specification gives the typical-only macros: a library name
such as ``belfry_cpd_SS`` carries its corner but not in the form that
marks a kit library, so a script that takes every other library for a
typical-only view would derate it so. The view check below reads the
views exactly so.

View check (r32): both corners pass. At SS and at FF, each of the 1,214
port checks (setup and hold of every port that a budget binds) agrees with the block's
own timing within 5 ps or differs for a listed cause: 618 differ because the
block's own timing credits the clock path that a port register shares with
the reference register, which no register outside the block shares, or
because the path crosses between the clocks. The views are the more
pessimistic in each of these, by up to 17 ps at FF and 35 ps at SS. The
check fails, as it must, on a copy of the view with one arc shifted (at
``pg_tdata[32]``). ``runs/handoff/view_check.txt`` holds the summary.
The 2.1 views (r51) pass the same check at both corners with the same 618
listed differences, up to 19.2 ps at FF and 47.8 ps at SS (``scan_out[0]``);
their worst slack in each port class is 2.0's within 1 ps
(``runs/handoff-2.1/view_check.txt``). The 3.0 views (r57) pass it at both
corners with 618 listed differences, up to 19.5 ps at FF and 35.2 ps at SS
(``runs/handoff-3.0/view_check.txt``), and fail it on their shifted copies
(at ``pg_tdata[228]`` at SS and ``pg_tdata[198]`` at FF). The 3.1 views
(r65) pass it at both corners with 618 listed differences, up to 17.2 ps at
FF and 29.6 ps at SS (``runs/handoff-3.1/view_check.txt``), and fail it on
their shifted copies (at ``pg_tdata[111]`` and ``pg_tdata[142]``).

Outline and pins
----------------

The die is 231.120 x 156.060 um (36,069 um2), the core 226.800 x 151.740 um
inside a margin of 2.16 um. The block's origin is its lower left corner.
Place each copy, mirrored ones too, with its origin on the chip's
placement grid of 0.054 um in x and 0.270 um in y, so that its rows and
tracks stay on the chip's.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``pg_tvalid``, ``pg_tready``, ``pg_tdata[255:0]``, ``pg_tdest[2:0]``,
       ``pg_tlast`` (262 pins), in the band south of the SRAM row
     - M4
   * - east
     - ``row_tvalid``, ``row_tready``, ``row_tdata[255:0]``,
       ``row_tuser[7:0]``, ``row_tlast`` (267 pins), along the whole edge
     - M4
   * - south
     - ``ahb_*`` (86 pins), ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``test_mode``, ``core_rst_n``, ``hresetn``
       (106 pins in all)
     - M5
   * - north
     - ``core_clk`` and ``hclk`` at the midpoint, 2 um apart
     - M5

The block routes its signals on M1 to M7. Its power mesh is on M8
(horizontal) and M9 (vertical), and its supply pins are the M9 straps,
1.6 um wide at a pitch of 12.5 um, which run to the block's edge. The
abstract obstructs M1 to M8 over the whole block, so the chip's signals
cross it only on M9, between the supply straps.

The abstract check of r32: 231.120 x 156.060 um, 637 signal pins on their
planned edges and layers, VDD and VSS each a pin on its 18 M9 straps, and
obstructions on M1 to M8 and the threshold-voltage layers: pass.

Release 2.0 must keep the footprint of release 1.0, because the chip has
placed four copies of 1.0. The footprint is the outline, the origin, and each
signal pin's name, direction, layer, shape, edge and order along that edge. ``runs/handoff/footprint-1.0.txt`` holds it, as
written from the 1.0 abstract (commit e182cb7). ``make footprint``
(``scripts/compare_abstract.py``) compares the block's abstract with it and
lists every pin that is missing, new or moved. It runs with the own checks of
``make signoff`` and with ``make views``, so a moved footprint fails both. The
1.0 abstract passes it, and so does the 2.0 abstract of r47, whose floorplan
places every pin from the reference.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
   * - ``core_clk``
     - 1.1 GHz (909 ps), setup uncertainty 27 ps, hold 8 ps
     - 100 MHz from the tester
   * - ``hclk``
     - 400 MHz (2500 ps), setup uncertainty 75 ps, hold 8 ps, asynchronous
       to ``core_clk``
     - 100 MHz from the tester, in phase with ``core_clk``

The insertion delay is the clock arrival at the block's registers from its
clock pin, on the routed and extracted layout with the grade's derates
(late at SS and TT, early at FF). ``make clock-stages`` traces every
register's clock path at each corner in a session of its own and gives the
mean, the earliest and the latest. The fourteen macro clock pins are tapped
early on purpose and are not counted.

.. list-table:: Insertion delay, run r32 (``make clock-stages``), ps
   :header-rows: 1

   * - corner
     - ``core_clk`` mean
     - ``core_clk`` earliest to latest
     - ``hclk`` mean
     - ``hclk`` earliest to latest
   * - SS
     - 286.0
     - 271.7 to 301.1
     - 163.8
     - 161.8 to 165.1
   * - TT
     - 211.0
     - 200.0 to 222.3
     - 122.8
     - 121.0 to 123.8
   * - FF
     - 168.8
     - 159.4 to 178.2
     - 99.6
     - 98.2 to 100.6

The sign-off's mean clock arrival, which its port budgets use, reads
287.7, 212.7 and 170.6 ps for ``core_clk`` and 166.2, 124.9 and 101.7 ps
for ``hclk`` at SS, TT and FF in the same run, 1.7 to 2.4 ps later. Both
take the midpoint of the early and the late arrival at the same registers,
but the clock stage check reads the layout tool's own extraction and the
sign-off its own. That is the likely cause of the difference; it was not
traced further.

Balance the chip's clock so that the DMA engine's and the filter engine's
registers see ``core_clk`` at the block's published mean insertion delay,
because the ``pg_`` and ``row_`` budgets count from the mean arrival at the
block's port registers. The macro clock pins lead the mean register by at
least 40 ps at FF (50.4 ps in r32).

Port budgets
------------

The budgets below are what the block leaves outside it, as input and output
delays against the mean clock arrival at its registers. Inside, it uses the
rest of the cycle. The neighbour and the wire between the blocks must fit in
these figures.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay allowed outside (max / min)
     - output delay allowed outside (max / min)
   * - ``pg_*``
     - ``core_clk``
     - 360 / 0 ps
     - 360 / 0 ps
   * - ``row_*``
     - ``core_clk``
     - 410 / 0 ps
     - 410 / 0 ps
   * - ``ahb_*``
     - ``hclk``
     - 1250 / 0 ps
     - 1250 / 0 ps
   * - ``scan_in``, ``scan_out``, functional mode
     - ``core_clk``
     - 450 / 0 ps
     - 450 / 0 ps
   * - every input and output, shift mode
     - ``core_clk`` at 100 MHz
     - 2000 / 0 ps
     - 2000 / 0 ps

The budgets assume that a ``BUFx4_ASAP7_75t_L`` drives each input and that
each output drives 5 fF. The resets are bounded to their synchronizers within
one period of their own clock and carry no hold check, because they are
asserted at any time. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode and carry no budget.

Worst port slack in r32, from the port report of ``make handoff`` (``runs/handoff/timing.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - worst setup slack, func at SS
     - worst hold slack, func at FF
   * - ``pg_*``
     - input
     - 86.7
     - 25.0
   * - ``pg_tready``
     - output
     - 140.7
     - 95.0
   * - ``row_tready``
     - input
     - 63.8
     - 31.2
   * - ``row_*``
     - output
     - 144.6
     - 31.3
   * - ``ahb_*``
     - input
     - 531.8
     - 16.6
   * - ``ahb_*``
     - output
     - 828.9
     - 118.2
   * - ``scan_in``
     - input
     - 130.0
     - 31.6
   * - ``scan_out``
     - output
     - 117.7
     - 44.5

Resets
------

``core_rst_n`` resets the core domain and ``hresetn`` the fabric domain, both
active low. Either may be asserted at any time and independently of the
other. Each passes through a two-flop synchronizer, so assertion and release
take effect on a clock edge and the handshake outputs change only after one.
Hold ``core_rst_n`` and ``hresetn`` low for at least two rising edges of
their own clock. The specification's section "Clocks, resets and crossings"
gives the full count; in rising edges of the domain's clock after the reset
changes:

.. list-table::
   :header-rows: 1

   * - port
     - reset asserted
     - reset released
   * - ``pg_tready``
     - low from edge 2 after ``core_rst_n`` falls
     - high after edge 3 after ``core_rst_n`` rises; a beat offered then is
       accepted at edge 4
   * - ``row_tvalid``
     - low from edge 2 after ``core_rst_n`` falls
     - rises once a row is released after the next schema apply
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - high and OKAY from edge 4 after ``hresetn`` falls
     - a transfer whose address phase ends up to edge 3 after ``hresetn``
       rises waits with ``ahb_hreadyout`` low, then completes with OKAY

A core reset alone keeps the schema table and the AHB side. A fabric reset
alone keeps the core decoding with its shadow of the table. The handshake
outputs are defined once the resets have been held for a few cycles, even
while the data inputs are unknown. ``make reset-check`` starts the RTL and
the routed netlist from unknown state, with the controls idle and the data
inputs unknown, holds ``core_rst_n`` for 64 cycles and ``hresetn`` for 24,
and finds ``pg_tready``, ``row_tvalid``, ``row_tlast``, ``ahb_hreadyout``
and ``ahb_hresp`` never unknown in the last 8 cycles of reset nor in the 800
``core_clk`` and 300 ``hclk`` cycles after it (r32).

Scan
----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - chains
     - eight, ``scan_in[k]`` to ``scan_out[k]``: 1,695 flops on chains
       0 to 4 and 1,694 on chains 5 to 7, 13,557 in all (r32)
   * - flops
     - SDFH scan flops, which have only an inverted output; chains 0 to 4
       invert from ``scan_in`` to ``scan_out`` and chains 5 to 7 do not
       (``make scan-shift`` traces the polarity of each)
   * - shift
     - ``scan_en`` high, ``test_mode`` high, both clocks at 100 MHz in phase
       from the tester
   * - ``test_mode``
     - bypasses both reset synchronizers, so the tester drives the resets in
       step with the clocks; low and static in functional use
   * - lockup latch
     - one DLLx1 latch, on chain 7, where the chain passes from the
       ``core_clk`` flops to the 167 ``hclk`` flops of the AHB slave and the
       schema table; the launching branch of ``core_clk`` clocks it, so the
       ``hclk`` flop sees the bit half a cycle later. No chain ends on the
       first stage of a synchronizer: chain 7 ends on the second stage of
       the one that brings the core's in-reset flag to ``hclk``. The
       two-flop reset synchronizers of ``core_rst_n`` and ``hresetn`` are
       not scan flops
   * - clock gates
     - their test enable is ``scan_en``, so every gated flop shifts
   * - port timing
     - shift mode: 2000 ps outside the block for every port against
       ``core_clk`` at 100 MHz; functional mode: 450 ps outside for
       ``scan_in`` and ``scan_out``

``make scan-shift`` shifts a pattern through every chain of the routed
netlist and compares it at ``scan_out`` (r32: passes on all eight chains).
Stuck-at coverage has not been computed: no ATPG runs in this project.

Power and IR drop
-----------------

.. list-table:: Power at TT with the workload's activity, run r32 (mW)
   :header-rows: 1

   * - part
     - sign-off figure
     - with the macros at the specification's estimates
   * - standard cells (clock 6.1, sequential 10.7, combinational 5.6)
     - 22.4
     - 22.4
   * - macros
     - 61.9
     - 19.0
   * - block
     - 84.4
     - 41.4

The sign-off counts each macro twice: once from the placeholder power of its
Liberty view, which clocks every macro clock pin at 1.345 pJ an edge on both
edges of every cycle, and again at the specification's estimate (six lane
SRAMs at 2.5 mW and four bank register files at 1.0 mW). The record
r32-macro-power in ``runs/`` gives the figure instance by instance.
Budget 41.4 mW a copy at TT for the chip's supply and thermal
plan, which is the standard cells as analysed and the macros at the
estimates. 84.4 mW is an upper bound. Both figures leave out glitch
power, and both rest on the macros' estimates until the memories have real
power views.

The static IR drop limit is 2 % of the supply on each rail for the block
alone, with its feed points under 16 um bumps 50 um apart for each rail on
the M9 straps. r32 measured 1.80 % (12.57 mV) on VDD and 1.62 %
(11.33 mV) on VSS. These figures carry the double-counted macro current: the macros draw about three
quarters of the block's current and most of the drop at the worst spots, so
at the estimates alone the drop would be near 0.9 % on VDD and 0.5 % on VSS
(estimate, record r32-macro-power). In the chip, the drop of the chip's
grid down to the block's M9 straps adds to the block's own: the chip's
budget must leave the block's 2 %, and should feed every M9 strap of both
rails under each bump as the block's analysis assumed.

Clock trunk
-----------

The clock roots stand beside their pins at the north midpoint. Their nets
run south over the SRAM row on M7, and the tree branches on M5 to M7. Only
the nets below the leaf buffers and the pin stubs use M2 to M4. The
clock trunk report of r32 (``scripts/report_clock_trunk.py`` on the routed
DEF, the nets above the leaf buffers):

.. list-table::
   :header-rows: 1

   * - layer
     - wire (um)
   * - M2
     - 14.2
   * - M3
     - 6.9
   * - M4
     - 32.0
   * - M5
     - 1,454.7
   * - M6
     - 5,094.2
   * - M7
     - 4,777.3

All 295 trunk nets are routed. The 53.1 um below M5 are the pin stubs of
the tree's cells, which the check allows; no trunk wire runs below M5.

Models that are estimates
-------------------------

The six lane SRAMs (``fakeram_256x128``) and the four bank register files
(``fakeregfile_128x64``) have only a typical timing view and placeholder
power. What rests on them is an estimate:

- timing at the macro pins at SS and FF: the typical view takes the
  specification's 10 % extra derate in both directions, not a corner's
  characterization;
- the macros' power and the current they draw in the IR analysis, as above;
- the macros' clock pin capacitance and hence the early taps that clock them
  at least 40 ps before the mean register.

The standard cells are characterized at SS, TT and FF, and their figures are
not estimates.

Open items
----------

Release 2.0 is signed off (run r47), as 1.0 was (run r32). These items
stay open, and each is listed in the README with its figure:

- The macros' timing and power rest on typical-only views and placeholder
  power, as above. Power, IR drop and the timing at the macro pins are
  estimates until the memories have characterized views.
- The timing views' clock-to-output arcs carry no derate of their own: the
  chip derates the block's cell as a kit cell of each corner.
- The views are up to 35 ps more pessimistic than the block's own timing
  at 618 of the 1,214 port checks at SS (up to 17 ps at FF), for the causes
  that the view check lists; those of 2.1 by up to 47.8 ps at SS and
  19.2 ps at FF (r51).
- The insertion check traces each bank's read clock pin and not its write
  clock pin, which sits on the same net 0.14 um away.
- No stuck-at coverage has been computed, since no ATPG runs here. Scan
  shift is simulated through every chain.
- LVS traces the layout's metal and vias to the cells' pins, since the kit
  has no LVS deck, and takes the macros as black boxes. Each sign-off run
  judges DRC on 77 of the die's 384 windows with the kit's deck, and leaves
  the markers of rules that stock blocks break too unjudged (36,856 markers
  of 12 rules in r47).
- The row rate across page boundaries is held to 1000 in every class of
  the boundary run and over the full sweep in 2.0 (r47); 1.0 lost a cycle
  now and then in nullable and hybrid columns (997 in r34, 999 in r41).
  One mutant in logic of the fix survives, with its reason in the record
  "Mutant survivors of the RTL freeze".
