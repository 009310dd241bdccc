Belfry-CPD release notes
========================

Release 3.1
-----------

Release 3.1 of Belfry-CPD is commit 52fa3bd. It mends two faults of the
page ingress of 3.0 in the RTL and is laid out again inside 1.0's outline
and pins. Run r65 built it from a clean checkout with ``make signoff
SIGNOFF_FLAGS="--record -j 8"``, and run r66 ran ``signoff run
signoff/belfry_cpd.toml --release`` on the same build from commit 2c1491d,
which adds the recorded figures. Commits after 52fa3bd change only records
and documents.

What changed
~~~~~~~~~~~~

- A page staged at its latest edge keeps every lane at one row a cycle even
  when earlier beats of its own page still wait in the ingress. The pager
  takes the page's header fields from its first beat as the lane takes it,
  so the decoder sees the page in the cycle after its commit, and up to
  three beats of the page ahead of its ``pg_tlast`` beat fit the staging
  rule. 3.0 lost 1 to 5 cycles at such boundaries (999 in the boundary run
  with the new class, record r59). A header no longer costs a read of the
  lane SRAM.
- Beats that rotate among lanes, two lanes included, are taken at one a
  cycle while no decode read delays their lanes. Each lane tells the
  ingress when it writes the last word of its beat, and a beat for such a
  lane goes to the write bus with a copy kept in an entry. 3.0 took the
  beats of two alternating columns at 4 in 5 cycles.
- The ID register reads version 0x05. The ports, registers, staging rule,
  ordering rules and ``pg_tready`` behaviour at the port are 3.0's.
- The boundary run of the bench has the class "pages streamed whole into
  their latest edge", and the workload run ends with beat rotation cases.
- The flow stands tap buffers that fall on a lane SRAM in the middle of the
  nearest channel, over its VDD strap, and the tree builder may use BUFx16f
  (record r61-layout-3.1).

Sign-off result
~~~~~~~~~~~~~~~

Run r65, ``make signoff`` from a clean checkout of 52fa3bd beside the
project's lock, ended in **SIGNOFF PASS** with 28 groups passed (frozen,
antenna, rebuilt, levels, faults and record not applicable), and every
project check passed: scan shift through all eight chains, the four-state
reset check with its self-tests, the clock stage check with the shift from
1.0's insertion, the footprint check, Vt mix, utilization, spare cells and
clock trunk layers. The target exited 0 after 54 min 1 s. The release run
r66 on the same build ended in **SIGNOFF PASS**, with the record group
comparing the run's figures with ``runs/signoff.csv``. ``make
boundary-sweep`` on the same RTL gave 1000 rows per 1000 cycles over
652,683 rows, none lost. The first sign-off of the new RTL, r61 on commit
2e57da0, failed the IR check at 2.19 % and the clock stage budget by 1.6
ps, and the flow's clock tree step was changed for both (record
r61-layout-3.1).

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0, run r57
     - 3.1, run r65
   * - worst setup slack at SS, 1.1 GHz with the grade's derates
     - +47.4 ps
     - +28.6 ps (a lane decoder's page bit to its ``confined`` flag)
   * - worst hold slack at FF, func / shift
     - +14.0 ps / +14.0 ps
     - +14.1 ps / +14.1 ps
   * - ``hclk`` worst setup slack at SS
     - +509.8 ps
     - +462.2 ps
   * - worst data slew at SS
     - 55.6 ps
     - 60.8 ps
   * - static IR drop, VDD / VSS
     - 1.83 % / 1.61 %
     - 1.66 % / 1.61 %
   * - power at TT, workload activity
     - 83.3 mW; 40.4 mW with the macros at the estimates
     - 83.4 mW; 40.5 mW with the macros at the estimates
   * - ``core_clk`` mean insertion delay at SS / TT / FF
     - 291.5 / 214.8 / 171.8 ps
     - 281.2 / 209.4 / 169.5 ps
   * - cells at synthesis, registers, logic instances placed
     - 58,932, 14,404, 99,948
     - 58,850, 14,368, 101,925
   * - utilization of the core
     - 68.0 %
     - 68.5 %
   * - rows per 1000 cycles, workload / boundary run / full sweep
     - 1000 / 1000 / 1000
     - 1000 / 1000 / 1000
   * - mutation score, all modules / control
     - 90.0 % / 80.0 %
     - 90.0 % / 75.0 %
   * - line and branch coverage
     - 99.1 % / 98.7 %
     - 99.3 % / 98.9 %

Views delivered
~~~~~~~~~~~~~~~

``make views`` and ``make handoff`` build 3.1's views from its own routed
database and the extraction of its sign-off (``runs/handoff-3.1/``). The
abstract keeps 1.0's outline and every pin, and the footprint check passes,
so every placed copy takes 3.1 without a move. Every mask, the netlists,
SPEF, timing views and power are new.

Known limits
~~~~~~~~~~~~

- The macros have typical-only timing views and placeholder power: timing
  at their pins, power and IR drop are estimates. Budget 40.5 mW a copy at
  TT.
- The timing views' clock-to-output arcs carry no derate: derate the
  block's cell at the chip as a kit cell of each corner.
- Eight mutants survive the bench (three of 30 over all modules, five of 20
  in control), none in the ingress, lane buffer or pager logic that 3.1
  changed.
- A first beat for a lane that already holds two pages still waits in the
  ingress, and beats behind it stop once the four entries are full, so the
  ordering rules of the specification stand.
- Not computed: stuck-at coverage, LVS with device extraction, DRC beyond
  the windows that each sign-off run draws, and glitch power.

Release 3.0
-----------

Release 3.0 of Belfry-CPD is commit 18087aa. It mends two faults of the
page ingress in the RTL and is laid out again inside 1.0's outline and pins.
Run r57 built it from a clean checkout with ``make signoff
SIGNOFF_FLAGS="--record -j 8"``, and run r58 ran ``signoff run
signoff/belfry_cpd.toml --release`` on the same build from commit 7235a0d,
which adds the recorded figures. Commits after 18087aa change only records,
documents, the throughput model of the Python reference model with its test,
and ``tools/README.rst``.

What changed
~~~~~~~~~~~~

- A page offered while the core takes an apply's load is kept. The page
  check holds its beat from the load to the commit, ``pg_tready`` is low for
  those 4 core cycles, and the held beats are judged under the new shadow.
  2.1 discarded such beats, dropped a page and set ERROR when a page came 0
  to 3 cycles after the core turned idle with an apply pending, or 0 to 3
  core cycles after an APPLY write to an idle core (record r53).
- A beat that waits for its lane's SRAM port no longer holds back the beats
  of other lanes. Such beats wait in four entries beside the write bus, and
  a beat whose lane is ready goes past them, so a page staged by the staging
  rule reaches its lane in 3 cycles whatever other columns send. 2.1 lost 1
  to 2 cycles at such boundaries (999 in the boundary run with the new
  class). ``pg_tready`` falls once the ingress holds four beats.
- The ID register reads version 0x04. The ports, registers, staging rule
  and lane interface are 2.1's, and so are the narrow reads of 2.1.
- The apply run of the bench sweeps pages that meet an apply, and the
  boundary run has the class "staged pages behind a streamed column".
- The flow repairs hold in scan shift on the routed layout (stage
  ``scan_eco``), so the scan hold stage takes the functional margin of 16
  ps. The layout holds 99,948 logic instances, against 105,058 in 2.0.
- The make targets of the 2.1 change left the build. Its patches, scripts
  and configuration stay in the tree and run at commit aad9f29.

Sign-off result
~~~~~~~~~~~~~~~

Run r57, ``make signoff`` from a clean checkout of 18087aa beside the
project's lock, ended in **SIGNOFF PASS** with 28 groups passed (frozen,
antenna, rebuilt, levels, faults and record not applicable), and every
project check passed: scan shift through all eight chains, the four-state
reset check with its self-tests, the clock stage check with the shift from
1.0's insertion, the footprint check, Vt mix, utilization, spare cells and
clock trunk layers. The target exited 0 after 55 min 29 s. The release run
r58 on the same build ended in **SIGNOFF PASS**, with the record group
comparing the run's figures with ``runs/signoff.csv``. ``make
boundary-sweep`` on the same RTL gave 1000 rows per 1000 cycles over
652,683 rows, none lost.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1, run r51
     - 3.0, run r57
   * - worst setup slack at SS, 1.1 GHz with the grade's derates
     - +36.4 ps
     - +47.4 ps (``pg_tvalid`` to the input register)
   * - worst hold slack at FF, func / shift
     - +18.7 ps / +22.1 ps
     - +14.0 ps / +14.0 ps
   * - ``hclk`` worst setup slack at SS
     - +577.5 ps
     - +509.8 ps
   * - worst data slew at SS
     - 62.3 ps
     - 55.6 ps
   * - static IR drop, VDD / VSS
     - 1.51 % / 1.60 %
     - 1.83 % / 1.61 %
   * - power at TT, workload activity
     - 84.4 mW; 41.5 mW with the macros at the estimates (r47)
     - 83.3 mW; 40.4 mW with the macros at the estimates
   * - ``core_clk`` mean insertion delay at SS / TT / FF
     - 282.3 / 207.1 / 164.8 ps
     - 291.5 / 214.8 / 171.8 ps
   * - cells at synthesis, registers, logic instances placed
     - 58,208, 13,585, 105,058 (2.0's layout, r47)
     - 58,932, 14,404, 99,948
   * - utilization of the core
     - 68.2 %
     - 68.0 %
   * - rows per 1000 cycles, workload / boundary run / full sweep
     - 1000 / 1000 / 1000 (r47)
     - 1000 / 1000 / 1000
   * - mutation score, all modules / control
     - 90.0 % / 85.0 %
     - 90.0 % / 80.0 %
   * - line and branch coverage
     - 99.0 % / 98.6 %
     - 99.1 % / 98.7 %

Views delivered
~~~~~~~~~~~~~~~

``make views`` and ``make handoff`` build 3.0's views from its own routed
database and the extraction of its sign-off (``runs/handoff-3.0/``). The
abstract keeps 1.0's outline and every pin, and the footprint check passes,
so every placed copy takes 3.0 without a move. Every mask, the netlists,
SPEF, timing views and power are new.

Known limits
~~~~~~~~~~~~

- The macros have typical-only timing views and placeholder power: timing
  at their pins, power and IR drop are estimates. Budget 40.4 mW a copy at
  TT.
- The timing views' clock-to-output arcs carry no derate: derate the
  block's cell at the chip as a kit cell of each corner.
- Seven mutants survive the bench (three of 30 over all modules, four of 20
  in control), none in the changed ingress or apply logic.
- A first beat for a lane that already holds two pages still waits in the
  ingress, and beats behind it stop once the four entries are full, so the
  ordering rules of the specification stand.
- Not computed: stuck-at coverage, LVS with device extraction, DRC beyond
  the windows that each sign-off run draws, and glitch power.

Release 2.1
-----------

Release 2.1 of Belfry-CPD is a metal-only change on the 2.0 layout. Run r51
built 2.0 from a clean checkout of commit efeb8de, held it to the committed
reference of the taped-out 2.0, made the change and signed off both
releases with ``make signoff SIGNOFF_FLAGS="--record -j 8"``, and run r52
ran ``signoff run signoff/belfry_cpd_eco2.toml --release`` on the same
build. Commits after efeb8de change only records, documents and the command
line that the worst-path script writes into its record.

What changed
~~~~~~~~~~~~

- A byte or halfword read gets the response, wait states and data that a
  word read to the same address gets in the same state. 2.0 answered it
  with ERROR. Narrow writes and sizes above a word keep ERROR (interface
  document, "AHB-Lite slave").
- The ID register reads version 0x03.
- Ten spare cells of group 17 make the change, wired on M2 to M4. Masks V1,
  M2, V2, M3, V3 and M4 change; the base layers, M1 and V4 to M9 are as
  taped out. No cell was added, removed, moved or resized, and the clock
  tree and the footprint are 2.0's.
- The AHB run of the bench compares every narrow read with the word read in
  the same state, in every state of the interface document (record r49).

Sign-off result
~~~~~~~~~~~~~~~

Run r51, ``make signoff`` from a clean checkout of efeb8de, ended in
**SIGNOFF PASS** for both configurations, and every project check passed
on both layouts. The release run r52 of the 2.1 configuration on the same
build ended in **SIGNOFF PASS**. The figures of the two releases:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, run r51
     - 2.1, run r51
   * - worst setup slack at SS, 1.1 GHz with the grade's derates
     - +35.7 ps
     - +36.4 ps
   * - worst hold slack at FF, func
     - +18.4 ps
     - +18.7 ps
   * - ``hclk`` worst setup slack at SS
     - +577.6 ps
     - +577.5 ps
   * - worst slew at SS on a new net
     - none
     - 62.3 ps (``spare_17_NAND2x1_8/A``)
   * - static IR drop, VDD / VSS
     - 1.51 % / 1.60 %
     - 1.51 % / 1.60 %
   * - power at TT, workload activity
     - 84.4 mW
     - 84.4 mW
   * - ``core_clk`` mean insertion delay at SS / TT / FF
     - 282.3 / 207.1 / 164.8 ps
     - 282.3 / 207.1 / 164.8 ps
   * - masks that change
     - 
     - V1, M2, V2, M3, V3, M4
   * - nets rerouted, cells added, removed, moved or resized
     - 
     - 21, none

Views delivered
~~~~~~~~~~~~~~~

``make views`` and ``make handoff`` build 2.1 from the ECO database with the
extraction of the 2.1 sign-off, hand off 2.0's abstract (the abstract of the
2.1 database holds the same statements) with the list of masks, and keep
2.0's views buildable as ``views-2.0`` and ``handoff-2.0``
(``runs/handoff-2.1/``).

Known limits
~~~~~~~~~~~~

The limits of 2.0 below stand. No DRC window draw covers every shape of
the change: the default draw of the sign-off holds shapes of 6 of the 21
touched nets, and the draw of ``--seed 4`` shapes of all 21 (record r50);
the router's own check found no violation on the whole layout.

Release 2.0
-----------

Release 2.0 of Belfry-CPD is commit e57c7ff. Run r47 built it from a clean
checkout with ``make signoff SIGNOFF_FLAGS="--record -j 8"``, and run r48 ran
``signoff run signoff/belfry_cpd.toml --release`` on the same build. Commits
after e57c7ff change only records, documents and the place of the hand-off
excerpts.

What changed
~~~~~~~~~~~~

- The decoder decides the first read of a nullable page's successor and the
  far word of a run that crosses a word a cycle ahead, in registers, so a
  lane holds one row a cycle across every page boundary that the staging
  rule allows. 1.0 lost a cycle now and then in nullable and hybrid columns
  (997 in the boundary run of r34, 999 in the full sweep of r41); 2.0 gives
  1000 in both. The staging rule, the 7-cycle lane latency and the merge's
  skid sizing are unchanged.
- The lane buffer's write data register loads from the registered pending
  count alone, so its 128-bit select no longer follows the read requests.
- The ID register reads version 0x02.
- The block is laid out again with 1.0's floorplan, power grid and clock
  structure, and keeps 1.0's outline and every pin's layer, shape and place.
- 756 spare cells in 36 groups stand ready for metal-only changes (floorplan
  document, "Spare cells").
- The flow adds a slew repair at SS on the routed block, places pins from
  1.0's footprint, and adds buffers to macro clock taps that climb their
  branch.
- The boundary run of the bench holds 24 classes, hybrid widths 29 to 32
  among them, and fails on any lost cycle; the workload run no longer gives
  the boundary figure. ``make boundary-sweep`` runs the full sweep on the
  current RTL and on 1.0's.

Sign-off result
~~~~~~~~~~~~~~~

Run r47, ``make signoff`` from a clean checkout of e57c7ff, ended in
**SIGNOFF PASS** with 27 groups passed (lock, frozen, antenna, rebuilt,
levels, faults and record not applicable; the clean checkout had no lock
beside it), and every project check passed: scan shift through all eight
chains, the four-state reset check with its self-tests, the clock stage check
with the shift from 1.0's insertion, the footprint check, Vt mix,
utilization, spare cells and clock trunk layers. The release run r48 on the
same build ended in **SIGNOFF PASS** with 29 groups passed: the same 27, and
lock and record, which compared the run's figures with those recorded in
``runs/signoff.csv`` and passed all 17 items. ``make boundary-sweep`` on the same RTL gave 1000 rows per 1000
cycles over 652,683 rows, none lost.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0, run r32
     - 2.0, run r47
   * - worst setup slack at SS, 1.1 GHz with the grade's derates
     - +38.0 ps
     - +35.7 ps
   * - worst hold slack at FF, func / shift
     - +16.8 ps / +22.8 ps
     - +18.4 ps / +22.1 ps
   * - static IR drop, VDD / VSS
     - 1.80 % / 1.62 %
     - 1.51 % / 1.60 %
   * - power at TT, workload activity
     - 84.4 mW; 41.4 mW with the macros at the estimates
     - 84.4 mW; 41.5 mW with the macros at the estimates
   * - ``core_clk`` mean insertion delay at SS / TT / FF
     - 286.0 / 211.0 / 168.8 ps
     - 282.3 / 207.1 / 164.8 ps
   * - cells at synthesis, registers, spare cells
     - 55,878, 13,561, none
     - 58,196, 13,585, 756
   * - rows per 1000 cycles, workload / boundary run / full sweep
     - 1000 / 997 (r34) / 999 (r41)
     - 1000 / 1000 / 1000
   * - mutation score, all modules / control
     - 90.0 % / 75.0 %
     - 90.0 % / 85.0 %
   * - line and branch coverage
     - 99.0 % / 98.6 %
     - 99.0 % / 98.6 %

Views delivered
~~~~~~~~~~~~~~~

The same views as 1.0, built by ``make views`` and ``make handoff`` on the
r47 build: the abstract and footprint checks passed, the view check passed
at SS and FF (1,214 port checks each) and failed its shifted copy as it
must, and the hand-off folder held the 49 files of its manifest, none
missing or empty (``runs/handoff-2.0/``). The timing views, SPEF, netlists
and power are new; the LEF footprint is 1.0's.

Known limits
~~~~~~~~~~~~

- The macros have typical-only timing views and placeholder power: timing
  at their pins, power and IR drop are estimates. Budget 41.5 mW a copy at
  TT.
- The timing views' clock-to-output arcs carry no derate: derate the
  block's cell at the chip as a kit cell of each corner.
- Six mutants survive the bench (three of 30 over all modules, three of 20
  in control); five are 1.0's, and one lies in logic of the fix, with its
  reason in the record "Mutant survivors of the RTL freeze".
- No metal-only change has been tried on the spare cells.
- Not computed: stuck-at coverage, LVS with device extraction, DRC beyond
  the windows that each sign-off run draws, and glitch power.

Release 1.0
-----------

Release 1.0 of Belfry-CPD is commit e182cb7. Run r32 built it from a
clean checkout with ``make signoff SIGNOFF_FLAGS="--record -j 8"``, and run
r33 ran ``signoff run signoff/belfry_cpd.toml --release`` on the same build.
Commits after e182cb7 change only records, documents and the generator of a
record.

Contents
~~~~~~~~

- ``belfry_cpd``: one flat block on ASAP7 at 1.1 GHz (``core_clk``) with an
  AHB-Lite slave at 400 MHz (``hclk``). It takes encoded column pages on a
  256-bit AXI4-Stream port, stages each column in the SRAM of one of six
  unpack lanes, decodes plain bit-packed and RLE/bit-packed hybrid pages at
  one value a cycle, expands nulls and releases rows in row order on a
  256-bit AXI4-Stream port, one row a cycle while every lane holds data.
- Ten macros: six lane SRAMs (``fakeram_256x128``) and four row banks,
  each a register file (``fakeregfile_128x64``) with a read and a write
  clock, fourteen macro clock pins in all.
- Full scan on eight chains, one level of clock gating, a two-flop reset
  synchronizer in each domain, and the crossings of the specification's
  section "Clocks, resets and crossings".
- The specification, the interface and register map, the floorplan, the
  design review and the integration notes in ``doc/``; the reference model
  and its tests in ``model/``; the testbench in ``tb/``; the constraints of
  the ``func`` and ``shift`` modes in ``constraints/``; the flow in
  ``flow/`` and ``tools/``; the project's own checks in ``scripts/``.

Sign-off result
~~~~~~~~~~~~~~~

Run r32, ``make signoff`` from a clean checkout of e182cb7, ended in
**SIGNOFF PASS** with 28 groups passed (frozen, antenna, rebuilt, levels,
faults and record not applicable), and the project's own checks all
passed: scan shift through all eight chains, the four-state reset check of
the RTL and the routed netlist with its self-tests, the clock stage check at
SS, TT and FF, Vt mix, utilization and clock trunk layers. The release run
r33 (``signoff run signoff/belfry_cpd.toml --release``) on the same build
ended in **SIGNOFF PASS** with 29 groups passed: the same 28, and record,
which compared the run's figures with those recorded in
``runs/signoff.csv`` and passed all 17 items (frozen, antenna, rebuilt,
levels and faults not applicable).

.. list-table::
   :header-rows: 1

   * - figure
     - run r32
   * - worst setup slack at SS, 1.1 GHz with the grade's derates
     - +38.0 ps
   * - worst hold slack at FF, func / shift
     - +16.8 ps / +22.8 ps
   * - static IR drop, VDD / VSS
     - 1.80 % / 1.62 %
   * - power at TT, workload activity
     - 84.4 mW (upper bound); 41.4 mW with the macros at the estimates
   * - ``core_clk`` mean insertion delay at SS / TT / FF
     - 286.0 / 211.0 / 168.8 ps
   * - die, cells at synthesis, registers
     - 231.120 x 156.060 um, 55,878, 13,561
   * - rows per 1000 cycles, workload and page boundaries
     - 1000 and 1000
   * - mutation score, all modules / control
     - 90.0 % / 75.0 %
   * - line and branch coverage
     - 99.0 % / 98.6 %

The README's table of targets gives every figure against its target.

Views delivered
~~~~~~~~~~~~~~~

``make views`` and ``make handoff`` build them from a clean checkout after
``make signoff``; the integration notes give each file and how it is built.
On the r32 build the abstract check passed, the view check passed at SS and
at FF (1,214 port checks each) and failed its shifted copy as it must, and
the hand-off folder held the 48 files of its manifest, none missing or
empty (``runs/handoff/``).

- GDS and the routed database;
- the LEF abstract (die, pins by edge and layer, M9 supply pins,
  obstructions);
- Liberty timing views at SS, TT and FF, one corner to a session, without
  the port driver in the arcs;
- the routed netlist with and without supply pins;
- the SPEF of each corner, from the sign-off's extraction;
- the SDC of ``func`` and ``shift`` at each corner, written whole;
- the hand-off folder with the timing reports of each mode and corner, the
  port budgets, the IR drop of each rail, the power by group and the clock
  trunk report, with a manifest that ``make handoff`` checks.

Known limits
~~~~~~~~~~~~

- The macros have typical-only timing views and placeholder power: timing
  at their pins, power and IR drop are estimates, and the sign-off counts
  each macro's power twice. Budget 41.4 mW a copy at TT.
- The timing views' clock-to-output arcs carry no derate: derate the
  block's cell at the chip as a kit cell of each corner.
- Eight mutants survive the bench (three of 30 over all modules, five of 20
  in control), each with its reason in the record "Mutant survivors of the
  RTL freeze"; one is proved equal to the original.
- The row rate across page boundaries is checked for columns without nulls
  and without RLE runs of one value; in trial passes outside any check,
  16 of 60 page sets of a single column, nullable in about half of them,
  fell to 995 to 998 rows per 1000 cycles.
- Not computed: stuck-at coverage, LVS with device extraction, DRC beyond
  the windows that each sign-off run draws, and glitch power.

The integration notes list each open item with its figure.
