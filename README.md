# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Routed layout of release 3.1](doc/layout.png)

**Belfry-CPD 3.1 is signed off.** Release 3.1 is commit 52fa3bd. A page
staged at its latest edge keeps every lane at one row a cycle even when
earlier beats of its own page still wait in the ingress, because the pager
takes each page's header from its first beat, and beats that alternate
between two lanes are taken at one a cycle again, where 3.0 took 4 in 5.
The ID register reads version 0x05. The block was laid out again inside
1.0's outline and pins. Run r65, `make signoff` from a clean checkout of
that commit, ended in SIGNOFF PASS with every project check passing, and
the release run r66 on the same build ended in SIGNOFF PASS. Commits after
52fa3bd change only records and documents.

Release 3.0 is commit 18087aa (runs r57 and r58), which kept pages sent
while an apply is pending and let beats for other lanes pass a beat that
waits for its own. Release 2.1 is commit efeb8de (runs r51 and r52), a
metal-only change on the 2.0 layout that serves narrow AHB reads as word
reads. Its patches (`eco/eco2/`), scripts (`scripts/eco2_plan.py`,
`scripts/eco2_splice.py`, `scripts/eco_sources.py`,
`scripts/check_held_wires.py`, `scripts/layout_digest.py`, `flow/eco2.tcl`,
`flow/eco2_finish.tcl`), its sign-off configuration
(`signoff/belfry_cpd_eco2.toml`) and the reference of the taped-out 2.0
(`runs/reference-2.0/`) stay in the tree, outside the build and CI, and its
make targets run at commit aad9f29. Release 2.0 is commit e57c7ff (runs r47
and r48), and release 1.0 is commit e182cb7 (runs r32 and r33), of which
the chip has placed four copies. What each release changes for the chip is
in the integration notes, sections "Release 3.1 for the chip", "Release 3.0
for the chip", "Release 2.1 for the chip" and "Release 2.0 for the chip".

ECO 1 (release 1.1) was not made, because the boundary fix does not close
as an ECO on the 1.0 layout (records `runs/r34-eco1-layout.rst` and
`runs/r40-eco1-rectify.rst`; its sources are in commit e725ba9). Release 2.0
took the fix into the RTL instead.

The release notes are in `doc/release.rst`.

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and clocking
(`floorplan.rst`), the design review (`design_review.rst`), the integration
notes for the chip (`integration.rst`) and the release notes
(`release.rst`). Runs and their records are in `runs/`.

## Targets and results

Every figure below comes from run r65 (commit 52fa3bd, `make signoff
SIGNOFF_FLAGS="--record -j 8"` from a clean checkout beside the project's
lock) and belongs to release 3.1, unless its row names another run or
release. r66 is the release run on the same build. `runs/runs.csv` lists
every run with its commit, `runs/signoff.csv` holds the figures of the
recorded sign-offs, and `runs/*.rst` records the runs that decided
something. The figures of release 3.0 are in the record of r57, those of
2.1 in r51, those of 2.0 in r47 and those of 1.0 in r32.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with the grade's aging derate, setup | +28.6 ps worst setup slack, sign-off (3.0: +47.4 ps) | r65 |
| hold met at SS, TT and FF in both modes, at least 10 ps at FF | +14.1 ps at FF in func and in shift; +22.9 ps or more at SS and TT | r65 |
| fabric clock 400 MHz | met in both modes; worst `hclk` setup slack +462.2 ps at SS | r65 |
| whole sign-off, func and shift at SS, TT and FF, extracted | SIGNOFF PASS, 28 groups; release run SIGNOFF PASS | r65, r66 |
| staging rule holds with earlier beats of the page's own in the ingress | the boundary run's class of pages streamed whole into their latest edge passes on the RTL and both netlists; 999 on 3.0's RTL (5 of 9 passes lose 1 to 5 cycles) | r59, r65 |
| beats rotating among lanes, two lanes included, taken at one a cycle | the workload run's rotation cases take N beats in N cycles (at most N + 2 allowed) on the RTL and both netlists; two alternating columns took 106 beats in 131 cycles to 128 in 159 on 3.0's RTL | r59, r65 |
| pages sent while an apply is pending are kept | the apply run's sweep (0 to 4 cycles after the core turns idle, 0 to 4 after an APPLY write) passes on the RTL and both netlists | r53, r65 |
| staging rule holds with other columns' beats in the ingress | the boundary run's class of staged pages behind a streamed column passes (seeds 1 to 8 in r59) | r53, r59, r65 |
| narrow reads served as word reads, ID version 0x05 | the AHB run passes on the RTL and the routed netlist | r65 |
| die area at most 36,069 um2 (the specification's goal) | 36,069 um2 (231.120 x 156.060 um), goals pass | r65 |
| footprint of release 1.0: outline and every pin's layer, shape, edge and order | held (`make footprint`, 637 pins) | r65 |
| max transition 70 ps data, 45 ps clock | electrical 13 of 13; worst data slew 60.8 ps at SS; worst clock slew 24.7 ps | r65 |
| DRC with the kit's deck | 0 violations on 77 of 384 windows; the router's count 0 | r65 |
| LVS, equivalence with synthesis and the RTL, crossings | pass (7 of 7, 6 of 6, 7 of 7, 7 of 7) | r65 |
| static IR drop at most 2 % per rail | 1.66 % VDD, 1.61 % VSS at the planned bumps (2.19 % VDD in r61, before the tap buffers moved) | r65 |
| total power, workload activity | 83.4 mW at TT; 40.5 mW with the macros at the specification's estimates | r65 |
| core clock insertion delay at most 350 ps, every corner | mean 281.2 / 209.4 / 169.5 ps at SS / TT / FF | r65 |
| mean insertion within 10 ps of 1.0's (286.0 ps at SS, 168.8 ps at FF) | -4.8 ps at SS, +0.7 ps at FF | r65 |
| macro clock pins at least 40 ps early at FF | 49.3 ps least lead | r65 |
| clock trunk wire below M5: none but via stacks | 58.6 um of pin stubs on M2 to M4, trunk on M5 to M7 | r65 |
| SLVT at most 25 % of logic instances (no fill, tap, decap or unused spares) | 0.7 % | r65 |
| utilization at most 70 % (the project's floorplan check) | 68.5 %, spares counted | r65 |
| throughput, rows per 1000 cycles | 1000 in the workload; 1000 in the boundary run over 26 classes | r65 |
| full boundary sweep, 1000 a condition of release | 1000 over 652,683 rows, none lost, on the 3.1 RTL | r65 |
| mutation score, all modules and control | 90.0 % and 75.0 % (27 of 30, 15 of 20) | r65 |
| coverage 90 % of lines and branches | 99.3 % lines, 98.9 % branches | r65 |
| about 50,000 instances (planned) | 58,850 cells at synthesis, 101,925 logic instances placed with 756 spares | r65 |
| 8 balanced scan chains, shift through every chain | 1,795 or 1,796 flops each, one lockup latch, spare flops off the chains; shift simulation passes on the routed netlist | r65 |
| no control output unknown after reset | four-state reset check passes on the RTL and the routed netlist | r65 |
| views for chip integration | abstract and footprint checks pass; view check passes at SS and FF (1,214 port checks each); hand-off folder of 49 files (`make views` and `make handoff` on the r65 build) | r65 |

## Open items

`signoff/pending` lists no item, and there is no `tb/pending`, since no
bench test is open. These limits and weaknesses stay, each with its figure:

- Three mutants survive the bench over all modules and five in control
  logic (r65: numbers 20, 27, 28, 96, 101, 102, 104 and 108), none in the
  ingress, lane buffer or pager logic that 3.1 changed. The draw changed
  with the RTL, so the control score is one mutant below 3.0's. Survivors
  20, 28, 96, 101, 104 and 108 are survivors of 1.0 under new numbers, and
  the record "Mutant survivors of the RTL freeze" gives each one's reason.
  Survivors 27 and 102 lie in the decoder's logic of the 2.0 boundary fix
  (its moves when a run ends near the page end, lanes 4 and 2) and stay
  listed misses: by the reasoning in that record they cannot cost a cycle
  that the specification does not allow, but that is not a proof.
- The class of pages streamed whole into their latest edge times each
  page's start from a model of its lane's reads and streams a pass up to
  three times, measuring only the last stream. It judges the beats still in
  the ingress from the port alone, as a lower bound. The rotation case over
  every lane sends its beats in a fixed turn; an order that picks any lane
  but the last beat's was run only outside the bench (record r59, 330 beats
  in 331 cycles on 3.1's RTL). The runs at 8 lanes and the seeds 1 to 8 of
  the streamed class are outside the sign-off. The apply sweep covers
  offsets 0 to 4.
- Setup slack at SS fell to +28.6 ps from 3.0's +47.4 ps. The tree with
  BUFx16f arrives 10.3 ps earlier than 3.0's at SS, which costs the paths
  from the ports, and the worst path now runs in a lane decoder (record
  r65-worst-paths). The root stage of the clock tree is 0.9 ps inside its
  share of the stage budget (record r61-layout-3.1).
- The macros have typical-only timing views and placeholder power, so the
  timing at their pins, the power and the IR drop are estimates. The
  sign-off counts each macro twice (its Liberty placeholder and the
  specification's estimate): 83.4 mW is an upper bound, and the chip should
  budget 40.5 mW a copy at TT (record r65-macro-power). The IR drop is
  pessimistic for the same reason; its VDD figure, 1.66 %, lies at a final
  macro clock tap in the corner of the channel between lanes 2 and 3, whose
  outer VDD straps the macro halo clips.
- The timing views' clock-to-output arcs carry no derate of their own; the
  chip derates the block's cell as a kit cell (integration notes, "Views").
  At 618 of 1,214 port checks the 3.1 views are up to 29.6 ps more
  pessimistic than the block's own timing at SS, for the causes that the
  view check lists (r65).
- The insertion check traces each bank's read clock pin, not its write
  clock pin, which sits on the same net 0.14 um away.
- The stage budget of the clock tree gives the root 37 ps and the leaf wire
  3 ps since 2.0, where 1.0 planned 35 and 5 (floorplan document, record
  r45). The total is unchanged.
- Not computed here: stuck-at coverage (no ATPG), LVS with device
  extraction (the kit has no LVS deck, so sign-off traces metal to the
  cells' pins and takes the macros as black boxes), DRC beyond the 77 of
  384 windows that each sign-off run draws, and glitch power.
- The gate-level runs of the last bench run take about ten minutes each on
  the routed netlist, because `long_count` sends 2^21 beats; they are the
  longest runs of the sign-off. The twelve RTL runs took 31.3 s in r65,
  under the 40 s above which the sign-off notes that its gate-level and
  mutant checks slow down.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Yosys, Python 3 and the
installed `signoff` command, which is the project's sign-off. Synthesis,
placement and routing, simulation and equivalence run on the team's tools,
which are named, with their versions and the step each runs, in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, check-script self-tests, sign-off of the sources (lock, design, bench, mutants, coverage), the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan and scan checks |
| `make final` | the flow to the routed, filled database and the GDS |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | the project's checks of the routed block: scan shift through all eight chains (`make scan-shift`), the four-state reset check of the RTL and the routed netlist (`make reset-check`), their self-tests on broken copies (`make netlist-self-tests`), insertion delay, its shift from 1.0, macro tap lead and stage budget (`make clock-stages`), 1.0's footprint (`make footprint`), Vt mix, utilization, spare cells and clock trunk layers |
| `make picture` | the layout picture of the routed block |
| `make views` | after `make signoff`: the views for chip integration in `build/views/` (GDS, database, LEF abstract, netlists, SPEF, Liberty and SDC of each corner), the abstract and footprint checks and the view check at SS and FF |
| `make handoff` | the views, the timing of each mode and corner, IR drop, power and clock trunk reports in `build/handoff/` with a manifest, and short excerpts in `runs/handoff-3.1/` (those of 3.0, 2.1, 2.0 and 1.0 stay in `runs/handoff-3.0/`, `runs/handoff-2.1/`, `runs/handoff-2.0/` and `runs/handoff/`) |
| `make boundary-sweep` | the full boundary sweep of the bench on the current RTL and on the RTL of release 1.0, outside CI and sign-off, in `build/boundary_sweep/` |

`.ci/run` installs what the checks use and runs `make ci`.

## RTL freeze

The RTL of release 1.0 was frozen at commit ddc67d1. Release 2.0 changed it
for reasons written in its commit messages: the boundary fix of the decoder
(d7c7ded, for the boundary run's 997 on 1.0), the lane buffer's write-data
register (ae8d87c, for the placed timing of r45), a comment (72f2e31) and
the ID register's version (9658ce2). Release 2.1's narrow reads entered
the sources in 734b492, and release 3.0 changed the ingress and the apply
sequence in 1baced1, for the failing apply and boundary runs of record r53.
Release 3.1 changed the ingress, the lane buffer, the pager and the decoder's
header hint in e2ecda5, for the failing boundary and workload runs of record
r59.
The floorplan holds the outline of the
freeze: a die of 231.120 x 156.060 um (36,069 um2, the specification's limit
on the die area) and a core of 226.800 x 151.740 um. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit message, and the whole flow and sign-off run again after it.
