run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances,note
r01,2026-12-21,db0aa68+,synth,-43,,,,,25270,91960,first synthesis of the full RTL with eight lanes at SS in LVT; 18992 flops; WNS is the synthesis estimate
r02,2026-12-21,db0aa68+,place,0,0,,,,,135004,outline 268.596 x 179.280 um from r01 at 53 %; core_clk and hclk met at SS; equivalence passed
r03,2026-12-21,4750a39,synth,25,,,,,23578,82425,lanes landed; 16208 flops; slack is the synthesis estimate
r04,2026-12-21,4750a39,place,0,0,,,,28187,120363,core_clk and hclk met at SS (worst +53.8 ps); 1.5 % SLVT; utilization 58.5 %; equivalence inconclusive after 15 min
r05,2026-12-21,4750a39,early,,,,,,,120363,early sign-off: lock; taps; exceptions and constrained pass; sdc misses port entries for scan and shift
r06,2026-12-21,83729bc,synth,20,,,,,18042,60439,first synthesis with six lanes; 13192 flops; outline resized to 226.800 x 151.740 um at 53 %
r07,2026-12-21,83729bc,place,0,0,,,,21668,88505,core_clk and hclk met at SS (worst +125.7 ps); 0.7 % SLVT; utilization 63.0 %; equivalence passed in about a minute
r08,2026-12-21,83729bc,cts,0,0,-70.1,,,,90785,tree built; insertion 296.6 ps; macro taps 74 to 137 ps ahead; hold at SS -70.1 ps before hold repair
r09,2026-12-21,efe25e6,route,0,0,23.0,,0,,97175,routed at SS with extraction: worst setup +67.2 ps; hold +23.0 ps; insertion 278.8 ps; macro leads 78 to 127 ps; 116830 fillers not counted
r10,2026-12-21,c81dbac,final,0,0,3.9,,0,20997,83904,routed and extracted: SS setup +71.9 ps and hold +23.8 ps; FF hold +3.9 ps; TT hold +15.2 ps; insertion 290/214/171 ps at SS/TT/FF; macro leads 84 to 129 ps at SS and 44 to 74 ps at FF; 0.9 % SLVT; 61.0 % without fill; clock trunk on M5-M7 but 37 um of pin stubs
r11,2026-12-21,03ff1df,final,0,0,3.1,,0,,,scan shift timed: hold from hclk into core registers failed by 135.7 ps at SS and 84.2 ps at FF before a shift hold repair (959 buffers); after it every mode and corner meets hold (func FF +3.1 ps; shift FF +3.1 ps; shift SS +15.6 ps); SS setup +71.7 ps
r12,2026-12-21,52e7d7c,final,0,0,4.0,,0,,,clean build from the committed RTL: synth 15 s; floorplan 3 s; place 23 s; equivalence 16 s; checks 8 s; early sign-off 187 s; clock tree 28 s; hold 5 s; shift hold 4 s; route 23 s; final 85 s; placed worst +54.9 ps at SS; routed SS setup +63.2 ps and hold +25.0 ps; FF hold +4.0 ps in both modes; insertion 290/214/171 ps at SS/TT/FF; macro leads 83 to 130 ps at SS and 44 to 74 ps at FF
r13,2026-12-21,52e7d7c,signoff timing,0,0,4.4,,0,,,sign-off slack and clocks pass on r12 (setup +74.5 ps; hold +4.4 ps); electrical fails: 660 pins over the slew limit on scan_en; 122 ports without a buffer
r14,2026-12-21,f1b51b9,final,0,0,11.0,,0,22166,96996,ports buffered and scan_en tree built; placed worst +60.6 ps at SS (72801 instances); routed SS setup +64.0 ps and hold +32.2 ps; FF hold +11.0 ps; shift hold +41.4 ps at SS and +16.0 ps at FF; insertion 286/211/168 ps at SS/TT/FF; macro leads 82 to 150 ps at SS and 44 to 85 ps at FF; 0.6 % SLVT; 64.4 % without fill
r15,2026-12-21,f1b51b9,signoff timing,0,0,10.9,,0,,,sign-off slack; clocks and electrical pass on r14: setup +62.7 ps at SS; hold +10.9 ps (func FF) and +14.1 ps (shift FF); core insertion 287/212/169 ps at SS/TT/FF; clock skew 29.5 ps; port skew 9.0 ps; clock slew 25.1 ps at TT
r16,2026-12-21,f1b51b9,signoff layout,,,,,0,,,sign-off placement; grid; macros and routing pass on r14 (die 36069 um2; core 34415 um2; wire 475310 um); the kit has no antenna rules
r17,2026-12-21,c38294d*,signoff,0,0,10.9,,0,,,whole sign-off on the flow of c38294d with an earlier crossbar: slack 36/36; electrical 13/13; routing; lvs; equiv; rtl; structure; macros; grid; placement; bench and coverage pass; crossings 4/7 (chain 7 ended on a synchronizer first stage); power and ir stopped on a bench check of scan_out
r18,2026-12-21,6c8370a,final,0,0,32.3,,0,17522,222068,rebuild with the stitch fix: routed SS setup +36.9 ps; hold +32.3 ps at SS; insertion 286/210/168 ps at SS/TT/FF; 1.1 % SLVT; 55824 cells at synthesis; sign-off crossings 7/7 and structure 7/7
r19,2026-12-21,c2f6886,signoff drc,0,0,11.0,,0,,,sign-off DRC passes on 77 of 384 windows after the grid joins M8 at the M5 straps with four-row stacks (before: M7.W.2; V6.S.1-2-3; then M6.W.2); sign-off slack and electrical pass again: setup +67.9 ps; hold +11.0 ps
r20,2026-12-21,255d76f,place,0,0,,,,,83275,latest RTL: 55824 cells and 13561 flops at synthesis; core_clk and hclk met at SS with all derates (worst +88.4 ps in the lane decoder's head_pos; hclk worst +460.4 ps into hrdata_q); placement checks clean
r21,2026-12-21,ddc67d1,signoff,0,0,9.0,,0,13314,215304,RTL freeze; whole sign-off of one commit: 24 groups pass; electrical fails on pg_tdest[1] without a port buffer; ir fails: VDD 16.97 % and a VSS feed point off its strap; mutants 24/30 open; setup +41.6 ps; power 87.6 mW
r22,2026-12-21,a63407e*,final,0,0,,,,,215357,power grid trial: M8 and M9 to the edge at 10 and 12.5 um and macro stacks to M8: ir VDD 12.14 % and VSS 16.71 % (worst at the clock root above the SRAM channels)
r23,2026-12-21,a63407e*,final,0,0,,,0,,215455,power grid trial: M6 midway between M8 straps: ir VDD 3.23 % and VSS 5.42 % (worst at the banks); sign-off drc passes
r24,2026-12-21,a63407e*,final,0,0,,,0,,,power grid trial: core M5 at 5.4 um and banks at 2 um: ir VDD 1.96 % (passes) and VSS 5.20 % with no VSS pad column at the east edge; sign-off drc passes
r25,2026-12-21,b667e07,final,0,0,26.1,,,,,make signoff stopped during the sign-off: bank 3's clock pins 36.5 ps ahead of the mean register at FF (under 40); routed setup +41.3 ps in the flow
r26,2026-12-21,ad16301,signoff,0,0,6.9,,0,13369,215336,make signoff of the strengthened grid and earlier macro taps: 27 groups pass; ir fails at 2.21 % VDD and 2.17 % VSS; setup +38.5 ps; power 83.9 mW; mutants 26/30; skew 30.2 ps; port skew 8.7 ps; project checks pass except the clock stage budget
r27,2026-12-21,ba301ae*,final,0,0,,,0,,,power grid trial: core M5 straps 0.216 um and bank straps every 1 um: ir VDD 1.79 % and VSS 1.62 % (both pass); sign-off drc passes; routed setup +33.8 ps in the flow
r28,2026-12-21,1791784,signoff,0,0,7.8,,0,13369,215331,make signoff: SIGNOFF PASS with 28 groups; setup +38.4 ps; ir 1.79 % VDD and 1.62 % VSS; power 83.9 mW; skew 30.3 ps; port skew 8.5 ps; project checks pass except the clock stage budget
r29,2026-12-21,301590c*,cts,,,,,,,,own clock trunk trials at the tree stage on the r28 placement: root and two BUFx12 levels placed at the centroids of four equal sink groups; built as separate trees the taps and gated branches were not balanced (setup skew 320 ps); built gated nets first the taps arrived 50 ps apart and the mean insertion rose to 370 ps; not kept
r30,2026-12-21,301590c*,final,0,0,7.6,,,,216310,hold repaired to 16 ps at FF at the hold stage (16.0 ps there); routed FF hold 7.6 ps in the flow on scan_in[5] into a crossbar bus register behind its clock gate; setup +33.4 ps in the flow
r31,2026-12-21,5827952,final,0,0,16.8,,,,217322,routed hold ECO at FF to 14 ps: 1636 hold buffers; flow FF hold 17.5 ps and SS setup +33.4 ps; sign-off --only slack electrical clocks: setup +38.0 ps and hold +16.8 ps; clock stage check passes at 301.1 of 348.8 ps
r32,2026-12-22,e182cb7,signoff,0,0,16.8,,0,13453,217322,make signoff --record from a clean checkout: SIGNOFF PASS with 28 groups and every project check passing (exit 0); setup +38.0 ps SS; hold +16.8 ps FF func and +22.8 ps shift; ir 1.80 % VDD and 1.62 % VSS; power 84.4 mW (41.4 mW with the macros at the estimates); skew 31.2 ps; port skew 8.7 ps; mutants 27/30 and 15/20; clock stages 301.1 of 348.8 ps; views and hand-off folder built and checked on its build
r33,2026-12-22,e182cb7,release,0,0,16.8,,0,13453,217322,signoff run --release on the r32 build: SIGNOFF PASS with 29 groups (record 17 of 17 against runs/signoff.csv); nothing open; release 1.0
r34,2026-12-22,15fa63a,bench,,,,,,,,ECO 1 bench group with the patched testbench: frozen RTL fails test=boundary at 997 rows per 1000 cycles (nullable sets and hybrid width 31 and 30 trial sets); patched RTL passes all 12 runs with 1000
r35,2026-12-22,2fcfbbd,eco,-467,-324490,,,,,,ECO 1 layout edit of the committed RTL patch: 1518 endpoints and 8802 cells proved equal in three rounds; setup -467 ps at SS after the scoped routed repair (decoder adder into the lane SRAM data select); not signed off
r36,2026-12-22,2fcfbbd,eco,-381,-234133,,,,,,ECO 1 trial with cones copied whole (14635 cells): setup -381 ps at SS and 16988 pins over limits after one round; worse than r35
r37,2026-12-22,2fcfbbd+,eco,-286,,,,,,,ECO 1 trial with a reworked RTL patch (6 new flops; 450 endpoints; 7626 cells; not committed): setup -286 ps at SS after repair
r38,2026-12-22,53105cf,bench,,,,,,,,make eco1-sweep (full boundary sweep of the patched bench with seed 1: 512 passes and 260 trial sets): frozen RTL 999 rows per 1000 cycles (652683 rows in 652723 cycles; 20 of 512 passes and 9 of 260 trial sets lost cycles; worst mixed trial 35 at width 24 hybrid with 25 % nulls lost 3); patched RTL 1000 (652683 in 652683; none lost); 47 s and 65 s run at once
r39,2026-12-22,a303825,mutants,,,,,,,,ECO 1 mutants and coverage on the patched sources (signoff --only mutants then coverage with the ECO configuration): before the new test mutants 26/30 and 16/20 with lines 99.02 % and branches 98.62 %; test=boundary now repeats sweep pass 223 of seed 12 and catches control mutant 101 (decoder confined_move on lane 2): mutants 26/30 and 17/20 with the same coverage; mutant 28 (decoder promoted_move on lane 4) survives as a listed miss; bench 12 of 12 pass
r40,2026-12-22,ac4d70c,eco,-510,-172820,17.5,,,,,ECO 1 with the registered RTL patch (24 new flops) and rectification on the layout's nets: 1055 nets rectified and 97 cones copied (6627 cells added and 4092 removed); proved EQUIVALENT in three rounds; setup -509.7 ps at SS after the scoped repair (new write-data select tree of the lane SRAM); sign-off --only slack: setup -487.7 ps and hold +16.8 ps (SIGNOFF FAIL)
r41,2026-12-22,ac4d70c,bench,,,,,,,,make eco1-sweep on the registered RTL patch (seed 1): patched RTL 1000 rows per 1000 cycles (652683 rows in 652683 cycles; none lost); frozen RTL 999 (40 cycles lost)
r42,2026-12-22,ac4d70c+,bench,,,,,,,,ECO 1 early requests gated with the lane buffer's write path idle (not committed): test=boundary 999 (15 of 16 items; 76 cycles lost in 5 passes from held far-word reads); full sweep 999 (1 cycle lost)
r43,2026-12-22,5bfa966,bench,,,,,,,,make boundary-sweep (seed 1) after ECO 1 left the tree: the RTL of release 1.0 from its commit and the same RTL in the tree both give 999 rows per 1000 cycles (652683 rows in 652723 cycles; 20 of 512 passes and 9 of 260 trial sets lost cycles); 42 s for both
r44,2026-12-22,73b5bff,bench,,,,,,,,release 2.0 bench: test=boundary 1000 over 24 classes (203576 rows; no cycle lost; 1.0 RTL 998 with 16 classes failing); 12 of 12 runs pass in 29.9 s of simulation; mutants 27/30 and 17/20 (mutant 27 promoted_move lane 4 listed); lines 99.02 % branches 98.62 %; make boundary-sweep at 0872dd1: 1000 and 999 for 1.0 (40 lost)
r45,2026-12-22,ae8d87c+,final,30.6,0,19.8,,0,,221844,first 2.0 layout without spare cells on 1.0's floorplan: placed worst +75.5 ps with the lane SRAM address and write data registers among the worst before the write-data re-time; routed setup +30.6 ps at SS and hold +19.8 ps at FF (flow); clock tree one level deeper (1208 leaves; 2546 registers nine levels down) and mean insertion 299.1/175.7 ps at SS/FF, 13.1/6.9 ps over 1.0; make clock-stages failed
r46,2026-12-22,5291afb,final,50.4,0,19.6,,0,,221282,2.0 layout with 36 spare groups (756 cells), tap buffers added where a climbing tap's wire would pass 75 um, a slew stage at SS with the scan controls freed, and 2 ps of the clock budget moved to the root; flow setup +50.4 ps at SS, hold +19.6/+21.9 ps at FF func/shift; mean insertion 282.3/165.9 ps; least macro lead 45.6 ps at FF; sign-off slack +50.7/+19.7 ps and electrical 13 of 13 on the layout before the tie-net rename
r47,2026-12-23,e57c7ff,signoff,35.7,0,18.4,,0,13760,105814,release 2.0 make signoff SIGNOFF_FLAGS="--record -j 8" from a clean checkout: SIGNOFF PASS with 27 groups (lock not applicable there) and every project check passing; exit 0 in 45 min 32 s; hold +22.1 ps in shift; mean insertion 282.3/207.1/164.8 ps (-3.7 and -4.0 ps from 1.0 at SS and FF); least macro lead 45.3 ps at FF; IR drop 1.51/1.60 %; 84.4 mW; footprint held; views and hand-off pass; make boundary-sweep 1000 (1.0's RTL 999)
r48,2026-12-23,e57c7ff,signoff,35.7,0,18.4,,0,13760,105814,release run of 2.0 on the r47 build beside the project's lock (signoff run --release): SIGNOFF PASS with 29 groups, lock and record passing; 43 min 3 s
r49,2026-12-23,d80c315,bench,,,,,,,,release 2.1 bench (eco/eco2/tb.patch): the AHB run compares every narrow read of 17 registers with the word read in six states and refuses 272 narrow writes and sizes 3 to 7; on 2.0's RTL 0 of 12 runs pass (ID reads bcd00602; a byte read of ID gets ERROR); on the patched RTL 12 of 12 in 35.2 s; mutants 27/30 and 17/20 with 2.0's six survivors; lines 99.02 % branches 98.62 %; six hand mutants of the changed logic all fail the AHB run
r50,2026-12-23,d2435c8+,eco,36.4,0,18.7,,0,13760,,release 2.1 change on the 2.0 build (make eco2-final): rebuilt 2.0 equal to the layout reference; first layout with nine spares failed electrical (19 pins over 70 ps at SS, 82.1 ps worst, x1 sources 14 um from the group); ten spares of group 17 with strong sources: worst new-net slew 62.3 ps; 21 nets rerouted on M2 to M4 with 3187 neighbours held; router 0 violations and 0 wiring faults; masks V1 M2 V2 M3 V3 M4 change, M1 and base layers unchanged; DRC draws default and seeds 2 to 4 pass (seed 4 holds shapes of all 21 nets); whole sign-off of the configuration 29 groups passed with record not yet written
r51,2026-12-23,efeb8de,signoff,36.4,0,18.7,,0,13760,105814,release 2.1 make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8" from a clean checkout beside the lock: 2.0 SIGNOFF PASS with 28 groups and its project checks passing; rebuilt 2.0 equal to the layout reference (46 rows); the change on 10 spares with masks V1 M2 V2 M3 V3 M4 (6.4 um2 XOR); 2.1 SIGNOFF PASS with 29 groups (frozen 16 of 16; nets_rerouted 21) and its project checks passing (107135 nets held); exit 0 in 1 h 55 min; 2.0 setup +35.7 ps hold +18.4 ps; hclk setup +577.5 ps; power 84.4 mW; IR 1.51/1.60 %; views and hand-off of 2.1 pass (view check at SS and FF; 50 files)
r52,2026-12-23,efeb8de,signoff,36.4,0,18.7,,0,13760,105814,release run of 2.1 on the r51 build beside the lock (signoff run signoff/belfry_cpd_eco2.toml --release -j 8): SIGNOFF PASS with 30 groups; record 17 of 17 against runs/signoff.csv; 47 min
r53,2026-12-24,6ca9be7,bench,,,,,,,,ingress tests on 2.1's RTL: the apply sweep fails at offsets 0 to 3 of both methods (beats discarded; a page dropped and ERROR set at 1 and 3) and the boundary class of staged pages behind a streamed column loses 1/2/2 cycles (figure 999); on the RTL of 1baced1 both pass; 40 of 40 seeds and 8 lanes pass
r54,2026-12-24,734b492+,final,63.5,0,15.7,,,,117001,first form of the ingress fix with a bus and multiplexer per lane (not committed): flow setup +63.5 ps at SS and hold +15.7 ps at FF; 30470 hold and 23207 repair buffers; utilization 72.1 % over the 70 % limit
r55,2026-12-24,1baced1,final,25.0,0,17.5,,,,109751,shared bus with four waiting entries on 2.1's flow: utilization 70.3 %; flow shift hold -3.2 ps at FF on an hclk to core_clk path from the schema table that routing took 28 ps from
r56,2026-12-24,18087aa,final,45.9,0,14.3,,,,99948,routed shift hold ECO added and scan hold margin 16 ps: flow setup +45.9 ps at SS; hold +14.3 ps at FF in func and shift; 18882 hold buffers; utilization 68.0 %
r57,2026-12-24,18087aa,signoff,47.4,0,14.0,,0,13673,100704,release 3.0 make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8" from a clean checkout beside the lock: SIGNOFF PASS with 28 groups and every project check passing; exit 0 in 55 min 29 s; hclk setup +509.8 ps; IR 1.83/1.61 %; 83.3 mW; mean insertion 291.5/214.8/171.8 ps; least macro lead 49.3 ps; views pass at SS and FF; boundary sweep 1000 over 652683 rows
r58,2026-12-24,7235a0d,signoff,47.4,0,14.0,,0,13673,100704,release run of 3.0 on the r57 build beside the lock (signoff run signoff/belfry_cpd.toml --release -j 8): SIGNOFF PASS with 29 groups; record 17 of 17 against runs/signoff.csv; exit 0 in 51 min 41 s
r59,2026-12-24,59f215e,bench,,,,,,,,new ingress tests on 3.0's RTL (signoff --only bench): 14 of 16; beat rotation of two alternating columns 106 beats in 131 cycles to 128 in 159 (at most N + 2 allowed); the class of pages streamed whole into their latest edge loses 2/3/5/5/1 cycles in 5 of 9 passes (figure 999)
r60,2026-12-24,e2ecda5,final,35.5,0,15.0,,,,100901,RTL of release 3.1 (header from the first beat and the lanes' soon flag): twelve bench runs pass with both figures 1000 and the new tests hold at 6 and 8 lanes; make final THREADS=8 on the same RTL before a comment was reworded: hold +15.0 ps at FF in func and shift; utilization 68.2 %; synthesis 58692 cells and 22 ps to spare
r61,2026-12-24,2e57da0,signoff,42.6,0,14.7,,0,13734,101657,release 3.1 make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8" from a clean checkout: SIGNOFF FAIL with 27 groups passed and ir failed (VDD 2.19 % at macro_clock_tap_4_2 in the corner of the channel between lanes 2 and 3); make clock-stages failed the stage budget (four levels above the latest gated leaf's clock gate 154.3 of 152.6 ps); every other project check passed; mutants 27 of 30 and 15 of 20; coverage 99.3 / 98.9 %; 56 min
r62,2026-12-24,2e57da0+,final,36.9,0,14.9,,,,,tap buffers that fall on a lane SRAM stand in the middle of the nearest channel: signoff --only ir gives VDD 1.89 % and VSS 1.61 %; stage budget still 154.2 of 152.6 ps
r63,2026-12-24,2e57da0+,final,,,,,,,,r62 with a clock slew aim of 32 ps (not committed): ten levels below the root and mean insertion +16.0 ps from 1.0's at SS; rejected
r64,2026-12-24,52fa3bd,final,24.2,0,14.2,,,,,r62 with BUFx16f in the tree builder's list: make clock-stages passes (root 39.4 of 40.3 ps; mean -4.8 ps at SS and +0.7 ps at FF from 1.0's; least macro lead 49.3 ps at FF)
r65,2026-12-24,52fa3bd,signoff,28.6,0,14.1,,0,13860,102681,release 3.1 make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8" from a clean checkout beside the lock: SIGNOFF PASS with 28 groups and every project check passing; exit 0 in 54 min 1 s; hclk setup +462.2 ps; IR 1.66/1.61 %; 83.4 mW; mean insertion 281.2/209.4/169.5 ps; least macro lead 49.3 ps; utilization 68.5 %; mutants 27 of 30 and 15 of 20; coverage 99.3/98.9 %; gatesim 24 of 24
r66,2026-12-24,2c1491d,signoff,28.6,0,14.1,,0,13860,102681,release run of 3.1 on the r65 build beside the lock (signoff run signoff/belfry_cpd.toml --release -j 8): SIGNOFF PASS with 29 groups; record 17 of 17 against runs/signoff.csv; exit 0 in 50 min 31 s
