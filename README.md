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
| mutation score, all modules and control | 86.7 % and 70.0 % (26 of 30, 14 of 20) | r28, 1791784 |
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
(twelve runs, all passing, with the workload at 1000 rows per 1000 cycles),
the rule for how early a page must be staged across a page boundary
(specification, Throughput) with the boundary check that ends the workload
run, which stages every next page at that limit and held widths 1, 16, 32
and the odd widths 17 to 31 at 1000 rows per 1000 cycles in the sign-off's
bench group on the commit that added it, both constraint modes with the
grade applied from the kit's libraries, the flow from synthesis through
scan, clock tree, routing and the GDS, and the project's own checks, each of
which has been seen to fail on a bad input.

Open:

- The clock tree meets 350 ps at every corner but not the stage budget at
  SS: the trunk, the branch to the clock gates and the leaf buffers run over
  their shares while the gates run under (r28).
- Four mutants survive the bench: an AHB read data bit that only a counter
  past 2^21 sets (over two million cycles, beyond the bench's time limit), a
  value-mask term of the decoder that is equivalent to the original, a
  decoder look-ahead term that a trial of 768 short pages did not reach, and
  the crossbar's idle term, which the lanes' own busy state covers.
- Nullable columns are not in the boundary check. In a trial of it with two
  nullable columns, one lost a cycle at a page start with its pages staged
  by the rule (width 31). The earlier report of a lost cycle at the first
  whole pair after a pair that spans two pages, at odd widths from 17 to 31,
  was not seen with pages staged by the rule. Staged three rows later than
  the rule, pages lose cycles at their own first pair.
- The timing views' clock-to-output arcs carry no derate of their own, so
  the chip must derate the block's cell like a kit cell of each corner; the
  view check does so (`tools/README.rst`).
