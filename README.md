# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Routed layout of run r32](doc/layout.png)

**Belfry-CPD 1.0 is signed off.** Release 1.0 is commit e182cb7. Run r32,
`make signoff` from a clean checkout of that commit, ended in SIGNOFF PASS
with 28 groups passed and every project check passing, and the target
exited 0. The release run r33, `signoff run --release` on the same build,
ended in SIGNOFF PASS with 29 groups passed. The open items below are
limits and weaknesses that stay with the release; none is a failing check.

**ECO 1 (release 1.1) was not made, because it does not close as an ECO on
the 1.0 layout.** ECO 1 was to fix the lost cycles at page boundaries of
nullable and hybrid columns, which the stricter boundary run of the bench
measures at 997 rows per 1000 cycles on the 1.0 RTL (r34) and the full
boundary sweep at 999 (r41). The fix takes its new read decisions from
registers set a cycle ahead and gives 1000 in both. It needs lane SRAM port
cycles that 1.0 gives to beat writes, so it changes the select of the 128-bit
write-data register at the end of the block's longest path, which no ECO on
the routed database could rebuild. Every form of the ECO proved equal to its
synthesis and missed setup at SS: -467 ps (r35), -381 ps (r36), -286 ps
(r37) and -510 ps (r40), -487.7 ps at sign-off. Limiting the early reads to
write-idle cycles loses cycles again (r42). The records
`runs/r34-eco1-layout.rst` and `runs/r40-eco1-rectify.rst` give the runs and
the reasons; the ECO's patches, scripts and configuration are in commit
e725ba9. The miss stays open in `signoff/pending` as
`boundary_rows_per_kcycle`.
The release notes are in `doc/release.rst`.

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and clocking
(`floorplan.rst`), the design review (`design_review.rst`), the integration
notes for the chip (`integration.rst`) and the release notes
(`release.rst`). Runs and their records are in `runs/`.

## Targets and results

Every figure below comes from run r32 (commit e182cb7, `make signoff
SIGNOFF_FLAGS="--record -j 8"` from a clean checkout, then `signoff run
--release` on the same build), unless its row names another run.
`runs/runs.csv` lists every run with its commit, `runs/signoff.csv` holds the
figures of the recorded sign-off, and `runs/*.rst` records the runs that
decided something.

| target (specification) | measured | run |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with the grade's aging derate, setup | +38.0 ps worst setup slack, sign-off | r32 |
| hold met at SS, TT and FF in both modes, at least 10 ps at FF | +16.8 ps at FF in func, +22.8 ps at FF in shift; +33.7 ps or more at SS and TT | r32 |
| fabric clock 400 MHz | met in both modes; worst `hclk` setup slack +541.9 ps at SS | r32 |
| whole sign-off, func and shift at SS, TT and FF, extracted | SIGNOFF PASS, 28 groups; release run SIGNOFF PASS, 29 groups | r32, r33 |
| die area at most 36,069 um2 (the specification's goal) | 36,069 um2 (231.120 x 156.060 um), goals pass | r32 |
| max transition 70 ps data, 45 ps clock | electrical 13 of 13; worst clock slew 24.7 ps | r32 |
| DRC with the kit's deck | 0 violations on 77 of 384 windows | r32 |
| LVS, equivalence, crossings | pass (7 of 7, 6 of 6, 7 of 7) | r32 |
| static IR drop at most 2 % per rail | 1.80 % VDD, 1.62 % VSS at the planned bumps | r32 |
| total power, workload activity | 84.4 mW at TT, of which 61.9 mW macros; 41.4 mW with the macros at the specification's estimates | r32 |
| core clock insertion delay at most 350 ps, every corner | mean 286.0 / 211.0 / 168.8 ps, latest 301.1 / 222.3 / 178.2 ps at SS / TT / FF | r32 |
| insertion stage budget of the specification | met: latest gated path 301.1 of 348.8 ps at SS, every register 7 or 8 levels below the root | r32 |
| macro clock pins at least 40 ps early at FF | 50.4 ps least lead | r32 |
| clock skew, port register skew | 31.2 ps, 8.7 ps | r32 |
| clock trunk wire below M5: none but via stacks | 53.1 um of pin stubs on M2 to M4, trunk on M5 to M7 | r32 |
| SLVT at most 25 % of instances | 0.4 % | r32 |
| utilization 53 % starting figure | 53 % at the floorplan; 67.4 % of the core routed, without fill | r32 |
| throughput, rows per 1000 cycles | 1000 in the workload, 1000 across page boundaries staged at the latest edge allowed | r32 |
| mutation score, all modules and control | 90.0 % and 75.0 % (27 of 30, 15 of 20) | r32 |
| coverage 90 % of lines and branches | 99.0 % lines, 98.6 % branches | r32 |
| about 50,000 instances (planned) | 55,878 cells at synthesis with six lanes, 13,561 registers | r32 |
| 8 balanced scan chains, shift through every chain | 1,694 or 1,695 flops each, one lockup latch; shift simulation passes | r32 |
| no control output unknown after reset | four-state reset check passes on the RTL and the routed netlist | r32 |
| views for chip integration | abstract check passes; view check passes at SS and FF (1,214 port checks each); hand-off folder of 48 files, none missing | r32 |

## Open items

`signoff/pending` lists the boundary row rate (997 in the boundary run,
r34, and 999 in the full sweep, r41), and there is no `tb/pending`, since no
bench test is open. These limits and weaknesses stay, each with its figure:

- Eight mutants survive the bench in r32 (three of 30 over all modules, five
  of 20 in control logic), the same as in run so-mut2. The record "Mutant
  survivors of the RTL freeze" gives each one's reason. The decoder's value
  mask term is proved equal to the original (`python3
  scripts/prove_value_mask.py --self-test`). By the reasoning in that record,
  four more change no output: the decoder's early-read flag at a page start,
  the expander's idle chunk register, the merge's flag reload and the
  crossbar's idle term. The decoder's look-ahead origin term rests on a
  probe that never saw its condition, not on a proof, and two decoder
  prefetch terms cost a cycle only where short runs or stalls already do.
- The boundary check holds columns without nulls and without RLE runs of a
  single value. In trial passes that no check holds, 16 of 60 page sets of
  a single column, nullable in about half of them, fell to 995 to 998 rows
  per 1000 cycles, and two of 200 hybrid sets at width 31 lost one cycle
  each.
- The macros have typical-only timing views and placeholder power, so the
  timing at their pins, the power and the IR drop are estimates. The
  sign-off counts each macro twice (its Liberty placeholder and the
  specification's estimate): 84.4 mW is an upper bound, and the chip should
  budget 41.4 mW a copy at TT (record r32-macro-power). The IR drop is
  pessimistic for the same reason.
- The timing views' clock-to-output arcs carry no derate of their own; the
  chip derates the block's cell as a kit cell (integration notes, "Views").
  At 618 of 1,214 port checks the views are up to 35 ps more pessimistic
  than the block's own timing at SS, for the causes that the view check
  lists.
- The insertion check traces each bank's read clock pin, not its write
  clock pin, which sits on the same net 0.14 um away.
- Not computed here: stuck-at coverage (no ATPG), LVS with device
  extraction (the kit has no LVS deck, so sign-off traces metal to the
  cells' pins and takes the macros as black boxes), DRC beyond the 77 of
  384 windows that each sign-off run draws, and glitch power.
- The gate-level runs of the last bench run take 584 to 615 s each on the
  routed netlist (r32), because `long_count` sends 2^21 beats; they are the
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
| `make own-checks` | the project's checks of the routed block: scan shift through all eight chains (`make scan-shift`), the four-state reset check of the RTL and the routed netlist (`make reset-check`), their self-tests on broken copies (`make netlist-self-tests`), insertion delay, macro tap lead and stage budget (`make clock-stages`), Vt mix, utilization and clock trunk layers |
| `make picture` | the layout picture of the routed block |
| `make views` | after `make signoff`: the block's views for chip integration in `build/views/` (GDS, database, LEF abstract, netlists, SPEF, Liberty and SDC of each corner), with the abstract check and the view check at SS and FF |
| `make handoff` | the views, the timing of each mode and corner, IR drop, power and clock trunk reports in `build/handoff/` with a manifest, and short excerpts in `runs/handoff/` |
| `make boundary-sweep` | the full boundary sweep of the bench on the current RTL and on the RTL of release 1.0, outside CI and sign-off, in `build/boundary_sweep/` |

`.ci/run` installs what the checks use and runs `make ci`.

## RTL freeze

The RTL is frozen at commit ddc67d1, and no commit since has changed it.
The floorplan holds the outline of the freeze: a die of
231.120 x 156.060 um (36,069 um2, the specification's limit on the die
area) and a core of 226.800 x 151.740 um. The bench, the model, the
constraints and the flow have changed since the freeze. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit message, and the whole flow and sign-off run again after it.
