# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Routed layout of release 3.0](doc/layout.png)

**Belfry-CPD 3.0 is signed off.** Release 3.0 is commit 18087aa. It keeps
every page that is sent while an apply is pending, where 2.1 could discard
it and set ERROR, and a beat that waits for its lane's SRAM port no longer
holds back the beats of other lanes, so a page staged by the staging rule
loses no row cycle whatever other columns send. The ID register reads
version 0x04. The block was laid out again inside 1.0's outline and pins.
Run r57, `make signoff` from a clean checkout of that commit, ended in
SIGNOFF PASS with every project check passing, and the release run r58 on
the same build ended in SIGNOFF PASS. Commits after 18087aa change only
records, documents, the throughput model of the Python reference model with
its test, and `tools/README.rst`.

Release 2.1 is commit efeb8de (runs r51 and r52), a metal-only change on
the 2.0 layout that serves narrow AHB reads as word reads. Its patches
(`eco/eco2/`), scripts (`scripts/eco2_plan.py`, `scripts/eco2_splice.py`,
`scripts/eco_sources.py`, `scripts/check_held_wires.py`,
`scripts/layout_digest.py`, `flow/eco2.tcl`, `flow/eco2_finish.tcl`), its
sign-off configuration (`signoff/belfry_cpd_eco2.toml`) and the reference of
the taped-out 2.0 (`runs/reference-2.0/`) stay in the tree, outside the
build and CI, and its make targets run at commit aad9f29. Release 2.0 is
commit e57c7ff (runs r47 and r48), and release 1.0 is commit e182cb7 (runs
r32 and r33), of which the chip has placed four copies. What each release
changes for the chip is in the integration notes, sections "Release 3.0 for
the chip", "Release 2.1 for the chip" and "Release 2.0 for the chip".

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

Every figure below comes from run r57 (commit 18087aa, `make signoff
SIGNOFF_FLAGS="--record -j 8"` from a clean checkout beside the project's
lock) and belongs to release 3.0, unless its row names another run or
release. r58 is the release run on the same build. `runs/runs.csv` lists
every run with its commit, `runs/signoff.csv` holds the figures of the
recorded sign-offs, and `runs/*.rst` records the runs that decided
something. The figures of release 2.1 are in the record of r51, those of 2.0
in r47 and those of 1.0 in r32.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with the grade's aging derate, setup | +47.4 ps worst setup slack, sign-off (2.1: +36.4 ps) | r57 |
| hold met at SS, TT and FF in both modes, at least 10 ps at FF | +14.0 ps at FF in func and in shift; +23.2 ps or more at SS and TT | r57 |
| fabric clock 400 MHz | met in both modes; worst `hclk` setup slack +509.8 ps at SS | r57 |
| whole sign-off, func and shift at SS, TT and FF, extracted | SIGNOFF PASS, 28 groups; release run SIGNOFF PASS | r57, r58 |
| pages sent while an apply is pending are kept | the apply run's sweep (0 to 4 cycles after the core turns idle, 0 to 4 after an APPLY write) passes on the RTL and both netlists; it fails at 0 to 3 on 2.1's RTL | r53, r57 |
| staging rule holds with other columns' beats in the ingress | the boundary run's class of staged pages behind a streamed column passes (40 of 40 seeds in r53); 999 on 2.1's RTL | r53, r57 |
| narrow reads served as word reads, ID version 0x04 | the AHB run passes on the RTL and the routed netlist | r57 |
| die area at most 36,069 um2 (the specification's goal) | 36,069 um2 (231.120 x 156.060 um), goals pass | r57 |
| footprint of release 1.0: outline and every pin's layer, shape, edge and order | held (`make footprint`, 637 pins) | r57 |
| max transition 70 ps data, 45 ps clock | electrical 13 of 13; worst data slew 55.6 ps at SS; worst clock slew 23.7 ps | r57 |
| DRC with the kit's deck | 0 violations on 77 of 384 windows; the router's count 0 | r57 |
| LVS, equivalence with synthesis and the RTL, crossings | pass (7 of 7, 6 of 6, 7 of 7, 7 of 7) | r57 |
| static IR drop at most 2 % per rail | 1.83 % VDD, 1.61 % VSS at the planned bumps | r57 |
| total power, workload activity | 83.3 mW at TT; 40.4 mW with the macros at the specification's estimates | r57 |
| core clock insertion delay at most 350 ps, every corner | mean 291.5 / 214.8 / 171.8 ps at SS / TT / FF | r57 |
| mean insertion within 10 ps of 1.0's (286.0 ps at SS, 168.8 ps at FF) | +5.5 ps at SS, +3.0 ps at FF | r57 |
| macro clock pins at least 40 ps early at FF | 49.3 ps least lead | r57 |
| clock trunk wire below M5: none but via stacks | 62.8 um of pin stubs on M2 to M4, trunk on M5 to M7 | r57 |
| SLVT at most 25 % of logic instances (no fill, tap, decap or unused spares) | 0.9 % | r57 |
| utilization at most 70 % (the project's floorplan check) | 68.0 %, spares counted | r57 |
| throughput, rows per 1000 cycles | 1000 in the workload; 1000 in the boundary run over 25 classes | r57 |
| full boundary sweep, 1000 a condition of release | 1000 over 652,683 rows, none lost, on the 3.0 RTL | r57 |
| mutation score, all modules and control | 90.0 % and 80.0 % (27 of 30, 16 of 20) | r57 |
| coverage 90 % of lines and branches | 99.1 % lines, 98.7 % branches | r57 |
| about 50,000 instances (planned) | 58,932 cells at synthesis, 99,948 logic instances placed with 756 spares | r57 |
| 8 balanced scan chains, shift through every chain | 1,800 flops each, one lockup latch, spare flops off the chains; shift simulation passes on the routed netlist | r57 |
| no control output unknown after reset | four-state reset check passes on the RTL and the routed netlist | r57 |
| views for chip integration | abstract and footprint checks pass; view check passes at SS and FF (1,214 port checks each); hand-off folder of 49 files (`make views` and `make handoff` on the r57 build) | r57 |

## Open items

`signoff/pending` lists no item, and there is no `tb/pending`, since no
bench test is open. These limits and weaknesses stay, each with its figure:

- Three mutants survive the bench over all modules and four in control
  logic (r57: numbers 20, 27, 28, 102, 103, 105 and 109), none in the
  ingress or apply logic that 3.0 changed. Survivors 20, 28, 102, 105 and
  109 are survivors of 1.0 under new numbers, and the record "Mutant
  survivors of the RTL freeze" gives each one's reason. Survivors 27 and 103
  lie in the decoder's logic of the 2.0 boundary fix (its moves when a run
  ends near the page end, lanes 4 and 2) and stay listed misses: by the
  reasoning in that record they cannot cost a cycle that the specification
  does not allow, but that is not a proof.
- The boundary class of staged pages behind a streamed column draws three
  seeds that lose cycles on 2.1, and its streamed column stops 4 rows before
  each staged last beat falls due, so it holds beats already inside the
  ingress, not a stream that runs on through the last beat. The 40-seed run
  and the runs at 8 lanes of record r53 are outside the sign-off. The apply
  sweep covers offsets 0 to 4.
- The macros have typical-only timing views and placeholder power, so the
  timing at their pins, the power and the IR drop are estimates. The
  sign-off counts each macro twice (its Liberty placeholder and the
  specification's estimate): 83.3 mW is an upper bound, and the chip should
  budget 40.4 mW a copy at TT (record r57-macro-power). The IR drop is
  pessimistic for the same reason; its VDD figure, 1.83 %, is the closest to
  its limit of all targets, at a macro clock tap beside a lane SRAM.
- The timing views' clock-to-output arcs carry no derate of their own; the
  chip derates the block's cell as a kit cell (integration notes, "Views").
  At 618 of 1,214 port checks the 3.0 views are up to 35.2 ps more
  pessimistic than the block's own timing at SS, for the causes that the
  view check lists (r57).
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
  longest runs of the sign-off. The twelve RTL runs took 34.1 s in r57 and
  41 s in a CI run on a loaded machine, where the sign-off notes that runs
  over 40 s slow its gate-level and mutant checks.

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
| `make handoff` | the views, the timing of each mode and corner, IR drop, power and clock trunk reports in `build/handoff/` with a manifest, and short excerpts in `runs/handoff-3.0/` (those of 2.1, 2.0 and 1.0 stay in `runs/handoff-2.1/`, `runs/handoff-2.0/` and `runs/handoff/`) |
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
The floorplan holds the outline of the
freeze: a die of 231.120 x 156.060 um (36,069 um2, the specification's limit
on the die area) and a core of 226.800 x 151.740 um. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit message, and the whole flow and sign-off run again after it.
