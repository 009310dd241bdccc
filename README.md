# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Routed layout of run r28](doc/layout.png)

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and clocking
(`floorplan.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs and their records are in `runs/`.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.csv` lists
every run with its commit, `runs/signoff.csv` holds the figures of the last
recorded sign-off, and `runs/*.rst` records the runs that decided something.
The whole sign-off of run r28 (commit 1791784, `make signoff`) ended in
**SIGNOFF PASS** with 28 groups passed. One project check is open: the clock
tree misses the specification's stage budget, though not its 350 ps limit
(`signoff/pending`).

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with aging derate, setup | +38.4 ps worst setup slack, sign-off | r28, 1791784 |
| hold met at SS, TT and FF, both modes | +7.8 ps worst (FF), sign-off | r28, 1791784 |
| fabric clock 400 MHz | met in both modes (slack 36 of 36) | r28, 1791784 |
| whole sign-off, func and shift at SS, TT and FF, extracted | SIGNOFF PASS, 28 groups | r28, 1791784 |
| max transition 70 ps data, 45 ps clock | electrical 13 of 13; worst clock slew 24.6 ps | r28, 1791784 |
| DRC with the kit's deck | 0 violations on 77 of 384 windows | r28, 1791784 |
| LVS, equivalence, crossings | pass (crossings 7 of 7) | r28, 1791784 |
| static IR drop at most 2 % per rail | 1.79 % VDD, 1.62 % VSS at the planned bumps | r28, 1791784 |
| total power, workload activity | 83.9 mW at TT (61.9 mW macro estimates) | r28, 1791784 |
| core clock insertion delay at most 350 ps, every corner | mean 287.4 / 212.5 / 170.4 ps at SS / TT / FF | r28, 1791784 |
| insertion stage budget of the specification | **missed** by stage (trunk, branch, leaf buffers); total 300.2 of 305.2 ps | r28, 1791784 |
| macro clock pins at least 40 ps early at FF | 50.4 ps least lead | r28, 1791784 |
| clock skew, port register skew | 30.3 ps, 8.5 ps | r28, 1791784 |
| clock trunk wire below M5: none but via stacks | 52.8 um of pin stubs on M2 to M4, trunk on M5 to M7 | r28, 1791784 |
| SLVT at most 25 % of instances | 0.4 % | r28, 1791784 |
| utilization 53 % starting figure | 53 % at the floorplan; 67.1 % of the core routed, without fill | r28, 1791784 |
| throughput, rows per 1000 cycles | 1000 | r28, 1791784 |
| mutation score, all modules and control | 90.0 % and 75.0 % (27 of 30, 15 of 20) | mutants run so-mut2, 9bf591d |
| coverage 90 % of lines and branches | 99.0 % lines, 98.6 % branches | r28, 1791784 |
| about 50,000 instances (planned) | 55,878 cells at synthesis with six lanes, 13,561 registers | r28, 1791784 |
| 8 balanced scan chains, shift through every chain | 1,694 or 1,695 flops each, one lockup latch; shift simulation passes | r28, 1791784 |
| no control output unknown after reset | four-state reset check passes on the RTL and the routed netlist | r28, 1791784 |

## RTL freeze

The RTL is frozen at commit ddc67d1. The floorplan holds the outline of that
commit: a die of 231.120 x 156.060 um (36,069 um2) and a core of
226.800 x 151.740 um. Run r21 built the freeze commit and ran the whole
sign-off on it; r28 holds the same RTL and outline. A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 and the installed
`signoff` command, which is the project's sign-off. Synthesis, placement and
routing, simulation and equivalence run on the team's tools, which are
named, with their versions and the step each runs, in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, check-script self-tests, sign-off of the sources (lock, design, bench, mutants, coverage), the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan and scan checks |
| `make final` | the flow to the routed, filled database and the GDS |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | the project's checks of the routed block: scan shift through all eight chains (`make scan-shift`), the four-state reset check of the RTL and the routed netlist (`make reset-check`), their self-tests on broken copies (`make netlist-self-tests`), insertion delay, macro tap lead and stage budget (`make clock-stages`), Vt mix, utilization and clock trunk layers |
| `make picture` | the layout picture of the routed block |
| `make views` | the block's views for chip integration in `build/views/` (GDS, database, LEF abstract, netlists, SPEF, Liberty and SDC of each corner), with the abstract check and the view check at SS and FF |
| `make handoff` | the views, the timing of each mode and corner, IR drop, power and clock trunk reports in `build/handoff/` with a manifest, and short excerpts in `runs/handoff/` |

`.ci/run` installs what the checks use and runs `make ci`.

## Status

Closed in this state: the specification and interface, the reference model
and its cases, the RTL at full size with six lanes (frozen), the testbench
(twelve runs, all passing, with the workload at 1000 rows per 1000 cycles;
the last run also carries the directed page turn and long counter tests),
both constraint modes with the grade applied from the kit's libraries, the
flow from synthesis through scan, clock tree, routing and the GDS, and the
project's own checks, each of which has been seen to fail on a bad input.

Open:

- The clock tree meets 350 ps at every corner but not the stage budget at
  SS: the trunk, the branch to the clock gates and the leaf buffers run over
  their shares while the gates run under (r28).
- Eight mutants survive the bench (run record "Mutant survivors of the RTL
  freeze"). The decoder's value-mask term is proved equal to the original
  (`python3 scripts/prove_value_mask.py --self-test`). By the reasoning in
  that record, five more change no output: the decoder's look-ahead origin
  before its first early read, its early-read flag at a page start, the
  expander's idle chunk register, the merge's flag reload and the crossbar's
  idle term, which the lane's own busy state covers. The look-ahead term
  rests on a probe that never saw its condition, not on a proof. Two decoder
  prefetch terms cost a cycle only where short runs or stalls already do.
- The bench runs take 43 s together, over the 40 s that the sign-off asks
  for, because the long counter test sends 2^21 beats (29.7 s in the last
  run). Its gate-level runs have not been timed.
- Single columns, plain or hybrid with runs of two values or more, lost up to
  a few cycles a page set in trial passes that no check holds: 16 of 60 sets
  that are nullable in about half of them, and two of 200 hybrid sets at
  width 31.
- A weakness found with a trial case and not checked: six columns at odd
  widths from 17 to 31 lose one cycle in each rotation over the lanes, at
  the first whole pair after a pair that spans two pages. The specification
  does not say how early a page must be staged for the rate to hold, so no
  check holds the design to it.
- The LEF abstract and the Liberty views of the block are not yet built by
  `make`.
