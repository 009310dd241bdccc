# Belfry-CPD

Belfry-CPD is the columnar page decoder and row assembler of a database
offload NIC. It takes encoded column pages on a 256-bit AXI4-Stream port,
stages each column in the SRAM of its own unpack lane, decodes the plain
bit-packed and the RLE/bit-packed hybrid encodings at one value a cycle,
expands nulls, and releases rows in row order on a 256-bit AXI4-Stream port
with a null bitmap in TUSER. An AHB-Lite slave on the fabric clock holds the
schema table and counters. It is one flat block, `belfry_cpd`, on ASAP7 at
1.1 GHz, with six lanes, six lane SRAMs and four row banks.

![Placed layout](doc/layout.png)

The documents are in `doc/`: the specification (`specification.rst`), the
ports and registers (`interface.rst`), the floorplan and clocking
(`floorplan.rst`), the design review (`design_review.rst`) and the
integration notes (`integration.rst`). Runs and their records are in `runs/`.

## Targets and results

Figures come from the runs named in the last column; `runs/runs.csv` lists
every run with its commit, and `runs/*.rst` records the runs that decided
something. The block is **not signed off**: the whole sign-off has run once
and its open items are listed in `signoff/pending` and below.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.1 GHz at SS 0.63 V 100 C with aging derate, setup | +62.7 ps worst setup slack, sign-off | r15, f1b51b9 |
| core clock, routed flow timing | +36.9 ps at SS, extracted | r18, 6c8370a |
| hold met at SS and FF, both modes | +10.9 ps (func FF), +14.1 ps (shift FF), sign-off | r15, f1b51b9 |
| fabric clock 400 MHz | met in both modes | r15, f1b51b9 |
| DRC with the kit's deck | passes on 77 of 384 windows after the grid fix (r17 had 360 V6 spacing markers) | r19, c2f6886 |
| whole sign-off: setup, hold, slew, corners, routing, LVS, equivalence | slack 36 of 36, electrical 13 of 13, routing, lvs, equiv, rtl, structure, macros, grid, placement pass | r17, c38294d flow with an earlier crossbar |
| crossings | 7 of 7 | r18, 6c8370a |
| max transition 70 ps data, 45 ps clock | electrical passes | r15, r17 |
| core clock insertion delay at most 350 ps | 286 / 210 / 168 ps at SS / TT / FF | r18, 6c8370a |
| clock skew, port register skew | 29.5 ps, 9.0 ps | r15, f1b51b9 |
| clock trunk wire below M5: none but via stacks | 0 um of trunk wire; 38.6 um of pin stubs on M2 to M4, none over 1 um | r18, 6c8370a |
| SLVT at most 25 % of instances | 1.1 % | r18, 6c8370a |
| utilization 53 % starting figure | 53 % at the floorplan; 64.4 % of the core at the end without fill | r14, f1b51b9 |
| static IR drop at most 2 % per rail | open: the power run failed on a testbench check of scan_out, since fixed | r17 |
| throughput, rows per 1000 cycles | 1000 | bench, c38294d |
| about 50,000 instances (planned) | 55,824 cells at synthesis with six lanes; 48,865 before the lane's look-ahead rework | r18, 6c8370a; lane count record |
| 8 balanced scan chains | 1,694 or 1,695 flops each, one lockup latch | r18, 6c8370a |
| port budgets 360 / 410 / 1250 ps | sdc and slack pass | r15, r17 |

## Building and testing

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, KLayout, Verilator, Python 3 and the installed
`signoff` command, which is the project's sign-off. Synthesis, placement and
routing, simulation and equivalence run on the team's tools, which are
named, with their versions and the step each runs, in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, check-script self-tests, sign-off of the sources (lock, design, bench, mutants), the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan and scan checks |
| `make final` | the flow to the routed, filled database and the GDS |
| `make signoff` | a clean rebuild to GDS, the whole sign-off and the project's own checks |

`.ci/run` installs what the checks use and runs `make ci`.

## Status

Closed in this state: the specification and interface, the reference model
and its cases, the RTL at full size with six lanes, the testbench (twelve
runs, all passing, with the workload at 1000 rows per 1000 cycles), both
constraint modes with the grade applied from the kit's libraries, and the flow
from synthesis through scan, clock tree, routing and the GDS, with its own
checks of the floorplan, scan, Vt mix, utilization and clock trunk layers.

Open:

- The mutation score of the bench over all modules: 24 of 30 against a bar
  of 26 (control logic meets its bar at 14 of 20), from the bench of commit
  9191828. The survivors are named in `signoff/pending`.
- Power, static IR drop and gate-level simulation of the routed netlist: the
  first whole sign-off stopped these runs on a testbench check of `scan_out`
  that does not hold for a stitched netlist. The check is gone, and they
  have not yet passed on one layout.
- The whole sign-off has not yet run in one piece on one commit: r17 ran on
  the flow of c38294d with an earlier version of the crossbar, and r18 repeated
  the groups that the later changes touch.
- The scan shift simulation through every chain and the four-state reset
  simulation are not yet project scripts. RTL freeze is not declared.
