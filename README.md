# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Routed layout of run r26](doc/layout.png)

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and clocking
(`floorplan.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs and their records are in `runs/`.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.csv` lists
every run with its commit, `runs/signoff.csv` holds the figures of the last
recorded sign-off, and `runs/*.rst` records the runs that decided something.
The block is **not signed off**: the whole sign-off of run r26 (commit
ad16301) passed 27 groups and failed the IR drop, and the open items are in
`signoff/pending` and below.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with aging derate, setup | +38.5 ps worst setup slack, sign-off | r26, ad16301 |
| hold met at SS, TT and FF, both modes | +6.9 ps worst (FF), sign-off | r26, ad16301 |
| fabric clock 400 MHz | met in both modes (slack 36 of 36) | r26, ad16301 |
| whole sign-off, func and shift at SS, TT and FF, extracted | 27 groups pass; ir fails | r26, ad16301 |
| max transition 70 ps data, 45 ps clock | electrical 13 of 13; worst clock slew 24.5 ps | r26, ad16301 |
| DRC with the kit's deck | 0 violations on 77 of 384 windows | r26, ad16301 |
| LVS, equivalence, crossings | pass (crossings 7 of 7) | r26, ad16301 |
| static IR drop at most 2 % per rail | **missed**: 2.21 % VDD, 2.17 % VSS at the planned bumps | r26, ad16301 |
| total power, workload activity | 83.9 mW at TT (61.9 mW macro estimates) | r26, ad16301 |
| core clock insertion delay at most 350 ps, every corner | mean 287.6 / 212.8 / 170.7 ps at SS / TT / FF | r26, ad16301 |
| insertion stage budget of the specification | **missed** by stage (trunk, branch, leaf buffers); total 300.8 of 305.2 ps | r26, ad16301 |
| macro clock pins at least 40 ps early at FF | 50.3 ps least lead | r26, ad16301 |
| clock skew, port register skew | 30.2 ps, 8.7 ps | r26, ad16301 |
| clock trunk wire below M5: none but via stacks | 45.4 um of pin stubs on M2 to M4, trunk on M5 to M7 | r26, ad16301 |
| SLVT at most 25 % of instances | 0.4 % | r26, ad16301 |
| utilization 53 % starting figure | 53 % at the floorplan; 67.1 % of the core routed, without fill | r26, ad16301 |
| throughput, rows per 1000 cycles | 1000 | r26, ad16301 |
| mutation score, all modules and control | 86.7 % and 70.0 % (26 of 30, 14 of 20) | r26, ad16301 |
| coverage 90 % of lines and branches | 99.0 % lines, 98.6 % branches | r26, ad16301 |
| about 50,000 instances (planned) | 55,878 cells at synthesis with six lanes | r21, ddc67d1 |
| 8 balanced scan chains, shift through every chain | 1,694 or 1,695 flops each, one lockup latch; shift simulation passes | r26, ad16301 |
| no control output unknown after reset | four-state reset check passes on the RTL and the routed netlist | r26, ad16301 |

## RTL freeze

The RTL is frozen at commit ddc67d1. The floorplan holds the outline of that
commit: a die of 231.120 x 156.060 um (36,069 um2) and a core of
226.800 x 151.740 um. Run r21 built and signed off the freeze commit. A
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

`.ci/run` installs what the checks use and runs `make ci`.

## Status

Closed in this state: the specification and interface, the reference model
and its cases, the RTL at full size with six lanes (frozen), the testbench
(twelve runs, all passing, with the workload at 1000 rows per 1000 cycles),
both constraint modes with the grade applied from the kit's libraries, the
flow from synthesis through scan, clock tree, routing and the GDS, and the
project's own checks, each of which has been seen to fail on a bad input.

Open:

- Static IR drop: 2.21 % on VDD at the macro clock tap buffers in the top
  row of the channel between lanes 2 and 3, and 2.17 % on VSS at bank 3
  (r26). All four banks read 10.8 to 15.2 mV on both rails, against 4.6 to
  6.3 mV at the lane SRAMs, which points to the banks' own pin connection
  (see the r26 record).
- The clock tree meets 350 ps at every corner but not the stage budget at
  SS: the trunk, the branch to the clock gates and the leaf buffers run over
  their shares while the gates run under (r26).
- Four mutants survive the bench: an AHB read data bit that only a counter
  past 2^21 sets (over two million cycles, beyond the bench's time limit), a
  value-mask term of the decoder that is equivalent to the original, a
  decoder look-ahead term that a trial of 768 short pages did not reach, and
  the crossbar's idle term, which the lanes' own busy state covers.
- A weakness found with a trial case and not checked: six columns at odd
  widths from 17 to 31 lose one cycle in each rotation over the lanes, at
  the first whole pair after a pair that spans two pages. The specification
  does not say how early a page must be staged for the rate to hold, so no
  check holds the design to it.
- The LEF abstract and the Liberty views of the block are not yet built by
  `make`.
