# Belfry-CPD routing

source flow/setup.tcl
set stage_dir $build_dir/route
load_stage scan_hold
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Layers
set_routing_layers -signal $signal_layers -clock $signal_layers

# Find the clock trunk
# A clock net is trunk when its loads are only tree buffers and clock gates. The trunk keeps to
# M5 to M7, and the nets at the registers and macros go lower.
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ni {core_clk hclk}} continue
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set cell [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {!([string match {BUF*} $cell] && $pin eq "A") && !([string match {ICG*} $cell] && $pin eq "CLK")} { set trunk 0 }
    }
    if {$loads && $trunk} { lappend trunk_nets [$net getName] }
}
set_clock_trunk_layers $trunk_nets $clock_trunk_layers
set file [open $stage_dir/trunk_nets.txt w]
puts $file [join $trunk_nets "\n"]
close $file
puts "route: [llength $trunk_nets] clock trunk nets held to $clock_trunk_layers"

# Route globally
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing

# Repair against the global routes
# The case analysis on scan_en and test_mode is lifted for the slew repair, as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair timing
# Setup repair keeps every buffer and size, since the functional constraints cannot see the
# shift hold buffers on the hclk to core paths and would take them out.
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap -skip_buffer_removal -skip_size_down
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_iterations 50

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64
filler_placement {FILLER* DECAP*}
global_connect

# Save
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/$design_top.v

# Extract and report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/report_timing.tcl
source flow/report_clock.tcl
