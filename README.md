# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Routed layout of release 2.1](doc/layout.png)

**Belfry-CPD 2.1 is signed off.** Release 2.1 is commit efeb8de, a
metal-only change on the taped-out 2.0 layout. It serves byte and halfword
AHB reads as word reads, with the response, wait states and data of the word
read in the same state, where 2.0 answered them with ERROR, and its ID
register reads version 0x03. Ten spare cells of one group make the change,
so only masks V1, M2, V2, M3, V3 and M4 change; no cell moved, the base
layers, M1, V4 to M9, the clock tree and the footprint are 2.0's. Run r51,
`make signoff` from a clean checkout of that commit, rebuilt 2.0, held it to
the committed reference of the taped-out layout, made the change, and ended
in SIGNOFF PASS for both releases with every project check passing. The
release run r52 of 2.1 on the same build ended in SIGNOFF PASS. Commits
after efeb8de change only records, documents and the command line that the
worst-path script writes into its record.

Release 2.0 is commit e57c7ff (runs r47 and r48): the page-boundary fix in
the RTL, laid out again inside 1.0's outline and pins with 756 spare cells.
Release 1.0 is commit e182cb7 (runs r32 and r33), and the chip has placed
four copies of it. What each release changes for the chip is in the
integration notes, sections "Release 2.1 for the chip" and "Release 2.0 for
the chip".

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

Every figure below comes from run r51 (commit efeb8de, `make signoff
SIGNOFF_FLAGS="--record -j 8"` from a clean checkout, which signs off 2.0
and then the 2.1 change on it), and belongs to release 2.1, unless its row
names another run or release. r52 is the release run of 2.1 on the same
build. `runs/runs.csv` lists every run with its commit, `runs/signoff.csv`
holds the figures of the recorded sign-offs, and `runs/*.rst` records the
runs that decided something. The figures of release 2.0 are in the record of
r47, those of 1.0 in the record of r32.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with the grade's aging derate, setup | +36.4 ps worst setup slack, sign-off (2.0: +35.7 ps) | r51 |
| hold met at SS, TT and FF in both modes, at least 10 ps at FF | +18.7 ps at FF in func (on `hclk`), +22.1 ps at FF in shift; +32.4 ps or more at SS and TT | r51 |
| fabric clock 400 MHz | met in both modes; worst `hclk` setup slack +577.5 ps at SS | r51 |
| whole sign-off, func and shift at SS, TT and FF, extracted | SIGNOFF PASS for 2.0 and for 2.1; release run of 2.1 SIGNOFF PASS | r51, r52 |
| the ECO: masks V1 to M4 only, no cell added, removed, moved or resized | masks V1, M2, V2, M3, V3, M4 change (XOR 6.4 um2); M1, base layers and V4 to M9 unchanged; frozen 16 of 16, 0 cells changed, 21 nets rerouted (the goal) | r51 |
| rebuilt 2.0 equal to the taped-out reference | 46 of 46 rows of `runs/reference-2.0/layout.txt` equal | r51 |
| narrow reads served as word reads, ID version 0x03 | the 2.1 AHB run passes on the RTL and the routed netlist; it fails on 2.0's RTL | r49, r51 |
| die area at most 36,069 um2 (the specification's goal) | 36,069 um2 (231.120 x 156.060 um), goals pass | r51 |
| footprint of release 1.0: outline and every pin's layer, shape, edge and order | held (`make footprint`, 637 pins) | r51 |
| max transition 70 ps data, 45 ps clock | electrical 13 of 13; worst new net 62.3 ps at SS; worst clock slew 23.5 ps | r51 |
| DRC with the kit's deck | 0 violations on 77 of 384 windows, and 0 in the draw of `--seed 4`; the router's count on the whole layout 0 | r51, r50 |
| LVS, equivalence with the patched synthesis and the patched RTL, crossings | pass (7 of 7, 6 of 6, 6 of 6, 7 of 7) | r51 |
| static IR drop at most 2 % per rail | 1.51 % VDD, 1.60 % VSS at the planned bumps | r51 |
| total power, workload activity | 84.4 mW at TT; 41.5 mW with the macros at the specification's estimates (r47) | r51 |
| core clock insertion delay at most 350 ps, every corner | mean 282.3 / 207.1 / 164.8 ps at SS / TT / FF, as 2.0 | r51 |
| mean insertion within 10 ps of 1.0's (286.0 ps at SS, 168.8 ps at FF) | -3.7 ps at SS, -4.0 ps at FF | r51 |
| macro clock pins at least 40 ps early at FF | 45.3 ps least lead | r51 |
| clock trunk wire below M5: none but via stacks | 59.1 um of pin stubs on M2 to M4, trunk on M5 to M7 | r51 |
| SLVT at most 25 % of logic instances (no fill, tap, decap or unused spares) | 0.9 %, the 10 used spares counted as logic | r51 |
| throughput, rows per 1000 cycles | 1000 in the workload; 1000 in the boundary run over 24 classes | r51 |
| full boundary sweep, 1000 a condition of release | 1000 over 652,683 rows, none lost, on the 2.0 RTL, which 2.1 changes only in the AHB slave | r47 |
| mutation score, all modules and control | 90.0 % and 85.0 % (27 of 30, 17 of 20) on the patched sources | r51 |
| coverage 90 % of lines and branches | 99.0 % lines, 98.6 % branches on the patched sources | r51 |
| about 50,000 instances (planned) | 58,208 cells at synthesis of the patched RTL; the layout keeps 2.0's 58,196 cells and uses 10 of its 756 spares | r51 |
| 8 balanced scan chains, shift through every chain | 1,697 or 1,698 flops each, one lockup latch, spare flops off the chains; shift simulation passes on the 2.1 netlist | r51 |
| no control output unknown after reset | four-state reset check passes on the patched RTL and the 2.1 netlist | r51 |
| views for chip integration | 2.0's abstract, footprint held; view check passes at SS and FF (1,214 port checks each); hand-off folder of 50 files with the mask list (`make views` and `make handoff` on the r51 build) | r51 |

## Open items

`signoff/pending` lists no item, and there is no `tb/pending`, since no
bench test is open. These limits and weaknesses stay, each with its figure:

- Three mutants survive the bench over all modules and three in control
  logic (r47: numbers 20, 27, 28, 100, 103 and 107). Five of them are
  survivors of 1.0 under new numbers, and the record "Mutant survivors of
  the RTL freeze" gives each one's reason. The sixth, number 27,
  lies in logic of the boundary fix (the decoder's `confined` flag when a run
  ends near the page end, lane 4), stays a listed miss: by the reasoning in
  that record it cannot cost a cycle that the specification does not
  allow, but that is not a proof.
- The macros have typical-only timing views and placeholder power, so the
  timing at their pins, the power and the IR drop are estimates. The
  sign-off counts each macro twice (its Liberty placeholder and the
  specification's estimate): 84.4 mW is an upper bound, and the chip should
  budget 41.5 mW a copy at TT (record r47-macro-power). The IR drop is
  pessimistic for the same reason.
- The timing views' clock-to-output arcs carry no derate of their own; the
  chip derates the block's cell as a kit cell (integration notes, "Views").
  At 618 of 1,214 port checks the 2.1 views are up to 47.8 ps more
  pessimistic than the block's own timing at SS (`scan_out[0]`), for the
  causes that the view check lists (r51; 2.0's views in r47: up to 34.1 ps).
  The views' worst slacks of each port class are 2.0's within 1 ps; the
  larger gap is the pessimism that the block's own check removes.
- The insertion check traces each bank's read clock pin, not its write
  clock pin, which sits on the same net 0.14 um away.
- The stage budget of the clock tree gives the root 37 ps and the leaf wire
  3 ps since 2.0, where 1.0 planned 35 and 5 (floorplan document, record
  r45). The total is unchanged.
- Not computed here: stuck-at coverage (no ATPG), LVS with device
  extraction (the kit has no LVS deck, so sign-off traces metal to the
  cells' pins and takes the macros as black boxes), DRC beyond the 77 of
  384 windows that each sign-off run draws, and glitch power.
- No DRC draw covers every shape of the 2.1 change: the sign-off's default
  draw holds shapes of 6 of the 21 touched nets, the draw of `--seed 4`
  shapes of all 21, each in part (record r50). The router's own count on the
  whole layout is 0.
- The change script of 2.1 takes only source nets within M1 to M4 that are
  no port nets, and stops rather than cut a net with wiring above M4. The
  branch-only routing that such a net would need was not needed and is not
  built.
- The gate-level runs of the last bench run take about ten minutes each on
  the routed netlist, because `long_count` sends 2^21 beats; they are the
  longest runs of the sign-off.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Yosys, Python 3 and the
installed `signoff` command, which is the project's sign-off. Synthesis,
placement and routing, simulation and equivalence run on the team's tools,
which are named, with their versions and the step each runs, in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, check-script self-tests, sign-off of the sources (lock, design, bench, mutants, coverage), the patched sources of 2.1 (lock, design, bench), the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan and scan checks |
| `make final` | the flow to the routed, filled database and the GDS |
| `make signoff` | a clean rebuild of 2.0 to GDS, its whole sign-off and the project's own checks, then the 2.1 change on that layout, its whole sign-off and the same checks on the 2.1 layout (`SIGNOFF_FLAGS=--record` records the figures) |
| `make eco2-final` | the 2.1 change: the rebuilt 2.0 held to `runs/reference-2.0/layout.txt`, the change found and wired from spares, the touched nets routed with every other wire held, the held-wire check, the 2.1 GDS and timing reports, and the mask check (`make eco2-masks`) |
| `make eco2-own-checks` | the project's checks on the 2.1 layout, with the used spares named, and the held-wire check |
| `make own-checks` | the project's checks of the routed block: scan shift through all eight chains (`make scan-shift`), the four-state reset check of the RTL and the routed netlist (`make reset-check`), their self-tests on broken copies (`make netlist-self-tests`), insertion delay, its shift from 1.0, macro tap lead and stage budget (`make clock-stages`), 1.0's footprint (`make footprint`), Vt mix, utilization, spare cells and clock trunk layers |
| `make picture` | the layout picture of the routed block |
| `make views` | after `make signoff`: the views of release 2.1 for chip integration in `build/eco2/views/` (GDS, database, LEF abstract, netlists, SPEF, Liberty and SDC of each corner, the list of masks), with 2.0's abstract, the abstract and footprint checks and the view check at SS and FF; `make views-2.0` builds 2.0's in `build/views/` |
| `make handoff` | the 2.1 views, the timing of each mode and corner, IR drop, power, clock trunk reports and the mask list in `build/eco2/handoff/` with a manifest, and short excerpts in `runs/handoff-2.1/`; `make handoff-2.0` builds 2.0's (excerpts in `runs/handoff-2.0/`; those of 1.0 and its footprint stay in `runs/handoff/`) |
| `make boundary-sweep` | the full boundary sweep of the bench on the current RTL and on the RTL of release 1.0, outside CI and sign-off, in `build/boundary_sweep/` |

`.ci/run` installs what the checks use and runs `make ci`.

## RTL freeze

The RTL of release 1.0 was frozen at commit ddc67d1. Release 2.0 changed it
for reasons written in its commit messages: the boundary fix of the decoder
(d7c7ded, for the boundary run's 997 on 1.0), the lane buffer's write-data
register (ae8d87c, for the placed timing of r45), a comment (72f2e31) and
the ID register's version (9658ce2). The floorplan holds the outline of the
freeze: a die of 231.120 x 156.060 um (36,069 um2, the specification's limit
on the die area) and a core of 226.800 x 151.740 um. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit message, and the whole flow and sign-off run again after it.
