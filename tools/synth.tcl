# Belfry-CPD synthesis

set top $::env(DESIGN)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner in LVT, macros last
# The first Vt read gives the flops and clock buffers; SLVT waits for repair in layout.
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set name $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_$date.lib
    if {![file exists $name]} { append name .gz }
    read_liberty $name
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef

# Bar cells
# DFFHQx4 and the set/reset flop have no scan twin, latches and scan cells come from the scan
# steps after the floorplan, and the thin x1p and xp cells crowd the routing.
set_dont_use {DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written
# Registers keep their names and polarity, so the scan swap, the equivalence check and the
# sign-off comparison with the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks only where the RTL does
set_clock_gating -off

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.synth.v
