# Belfry-CPD routed timing at one corner and mode

source flow/setup.tcl
set stage_dir $build_dir/final
load_stage $routed_stage
set ::clock_tree_built 1
set mode [expr {[info exists ::env(BELFRY_MODE)] ? $::env(BELFRY_MODE) : "func"}]
read_mode $mode
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract and time
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report_prefix [expr {$mode eq "func" ? "" : "${mode}_"}]${corner}_
source flow/report_timing.tcl
source flow/report_clock.tcl
