# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Routed layout of run r47](doc/layout.png)

**Belfry-CPD 2.0 is signed off.** Release 2.0 is commit e57c7ff. It holds one
row a cycle across every page boundary that the specification's staging
rule allows, nullable and hybrid columns included, where 1.0 lost a cycle
now and then (997 rows per 1000 cycles in the boundary run of r34, 999 in
the full sweep of r41). It is laid out again inside 1.0's outline and pins,
with 756 spare cells for metal-only changes, and its ID register reads
version 0x02. Run r47, `make signoff` from a clean checkout of that commit,
ended in SIGNOFF PASS with 27 groups passed and every project check
passing, and the target exited 0. The release run r48, `signoff run
--release` on the same build beside the project's lock, ended in SIGNOFF
PASS with 29 groups passed. `make boundary-sweep` gives 1000 rows per 1000
cycles over 652,683 rows on the released RTL, against 999 for 1.0's. The
open items below are limits and weaknesses that stay with the release; none
is a failing check.

Release 1.0 is commit e182cb7 (runs r32 and r33), and the chip has placed
four copies of it. 2.0 keeps its footprint; what changes for the chip is in
the integration notes, section "Release 2.0 for the chip".

ECO 1 (release 1.1) was not made, because the boundary fix does not close
as an ECO on the 1.0 layout. It needs lane SRAM port cycles that 1.0 gives
to beat writes, so it changes the select of the 128-bit write-data register
at the end of 1.0's longest path, which no ECO on the routed database could
rebuild. Every form of the ECO proved equal to its synthesis and missed
setup at SS: -467 ps (r35), -381 ps (r36), -286 ps (r37) and -510 ps (r40),
-487.7 ps at sign-off, and limiting the early reads to write-idle cycles
lost cycles again (r42). The records `runs/r34-eco1-layout.rst` and
`runs/r40-eco1-rectify.rst` give the runs; the ECO's sources are in commit
e725ba9. Release 2.0 takes the fix into the RTL and re-times the lane's
write-data register, so its select follows the registered pending count and
not the read requests (records r44 to r47).

The release notes are in `doc/release.rst`.

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and clocking
(`floorplan.rst`), the design review (`design_review.rst`), the integration
notes for the chip (`integration.rst`) and the release notes
(`release.rst`). Runs and their records are in `runs/`.

## Targets and results

Every figure below comes from run r47 (commit e57c7ff, `make signoff
SIGNOFF_FLAGS="--record -j 8"` from a clean checkout, then `signoff run
--release` on the same build as r48), unless its row names another run.
`runs/runs.csv` lists every run with its commit, `runs/signoff.csv` holds the
figures of the recorded sign-off, and `runs/*.rst` records the runs that
decided something. The figures of release 1.0 are in the record of r32.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with the grade's aging derate, setup | +35.7 ps worst setup slack, sign-off | r47 |
| hold met at SS, TT and FF in both modes, at least 10 ps at FF | +18.4 ps at FF in func (on `hclk`; +22.1 ps on `core_clk`), +22.1 ps at FF in shift; +32.4 ps or more at SS and TT | r47 |
| fabric clock 400 MHz | met in both modes; worst `hclk` setup slack +577.6 ps at SS | r47 |
| whole sign-off, func and shift at SS, TT and FF, extracted | SIGNOFF PASS, 27 groups (lock not applicable in the clean checkout); release run SIGNOFF PASS, 29 groups | r47, r48 |
| die area at most 36,069 um2 (the specification's goal) | 36,069 um2 (231.120 x 156.060 um), goals pass | r47 |
| footprint of release 1.0: outline and every pin's layer, shape, edge and order | held (`make footprint`, 637 pins) | r47 |
| max transition 70 ps data, 45 ps clock | electrical 13 of 13; worst clock slew 23.5 ps | r47 |
| DRC with the kit's deck | 0 violations on 77 of 384 windows | r47 |
| LVS, equivalence, crossings | pass (7 of 7, 6 of 6, 7 of 7) | r47 |
| static IR drop at most 2 % per rail | 1.51 % VDD, 1.60 % VSS at the planned bumps | r47 |
| total power, workload activity | 84.4 mW at TT, of which 61.9 mW macros; 41.5 mW with the macros at the specification's estimates | r47 |
| core clock insertion delay at most 350 ps, every corner | mean 282.3 / 207.1 / 164.8 ps, latest 304.3 / 222.5 / 177.7 ps at SS / TT / FF | r47 |
| mean insertion within 10 ps of 1.0's (286.0 ps at SS, 168.8 ps at FF) | -3.7 ps at SS, -4.0 ps at FF | r47 |
| insertion stage budget of the specification | met: latest gated path 302.5 of 348.8 ps at SS, every register 7 or 8 levels below the root | r47 |
| macro clock pins at least 40 ps early at FF | 45.3 ps least lead | r47 |
| clock skew, port register skew | 34.6 ps, 11.2 ps | r47 |
| clock trunk wire below M5: none but via stacks | 59.1 um of pin stubs on M2 to M4, trunk on M5 to M7 | r47 |
| SLVT at most 25 % of logic instances (no fill, tap, decap or spares) | 0.9 % | r47 |
| utilization 53 % starting figure | 53 % at the floorplan; 68.2 % of the core routed, without fill (68.0 % without spares) | r47 |
| throughput, rows per 1000 cycles | 1000 in the workload; 1000 in the boundary run over 24 classes, every next page staged at the latest edge allowed | r47 |
| full boundary sweep, 1000 a condition of release | 1000 over 652,683 rows, none lost (1.0's RTL: 999) | r47 |
| mutation score, all modules and control | 90.0 % and 85.0 % (27 of 30, 17 of 20) | r47 |
| coverage 90 % of lines and branches | 99.0 % lines, 98.6 % branches | r47 |
| about 50,000 instances (planned) | 58,196 cells at synthesis with six lanes, 13,585 registers; 756 spare cells after placement | r47 |
| 8 balanced scan chains, shift through every chain | 1,697 or 1,698 flops each, one lockup latch, 72 spare flops off the chains; shift simulation passes | r47 |
| no control output unknown after reset | four-state reset check passes on the RTL and the routed netlist | r47 |
| views for chip integration | abstract and footprint checks pass; view check passes at SS and FF (1,214 port checks each); hand-off folder of 49 files, none missing | r47 |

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
  At 618 of 1,214 port checks the views are up to 34.1 ps more pessimistic
  than the block's own timing at SS, for the causes that the view check
  lists.
- The insertion check traces each bank's read clock pin, not its write
  clock pin, which sits on the same net 0.14 um away.
- The stage budget of the clock tree gives the root 37 ps and the leaf wire
  3 ps since 2.0, where 1.0 planned 35 and 5 (floorplan document, record
  r45). The total is unchanged.
- Not computed here: stuck-at coverage (no ATPG), LVS with device
  extraction (the kit has no LVS deck, so sign-off traces metal to the
  cells' pins and takes the macros as black boxes), DRC beyond the 77 of
  384 windows that each sign-off run draws, and glitch power. No metal-only
  change has been tried on the spare cells.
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
| `make ci` | the test command: model self-tests, check-script self-tests, sign-off of the sources (lock, design, bench, mutants, coverage), the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan and scan checks |
| `make final` | the flow to the routed, filled database and the GDS |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | the project's checks of the routed block: scan shift through all eight chains (`make scan-shift`), the four-state reset check of the RTL and the routed netlist (`make reset-check`), their self-tests on broken copies (`make netlist-self-tests`), insertion delay, its shift from 1.0, macro tap lead and stage budget (`make clock-stages`), 1.0's footprint (`make footprint`), Vt mix, utilization, spare cells and clock trunk layers |
| `make picture` | the layout picture of the routed block |
| `make views` | after `make signoff`: the block's views for chip integration in `build/views/` (GDS, database, LEF abstract, netlists, SPEF, Liberty and SDC of each corner), with the abstract check and the view check at SS and FF |
| `make handoff` | the views, the timing of each mode and corner, IR drop, power and clock trunk reports in `build/handoff/` with a manifest, and short excerpts in `runs/handoff-2.0/` (those of 1.0 and its footprint stay in `runs/handoff/`) |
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
