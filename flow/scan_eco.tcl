# Belfry-CPD hold ECO in scan shift at FF

source flow/setup.tcl
set stage_dir $build_dir/scan_eco
load_stage eco
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Take out the fillers
remove_fillers

# Repair shift hold on the extracted layout
# Routing can take more from the paths between the hclk and core_clk trees than the scan hold
# stage's estimate allows for, so shift hold is repaired again against extracted parasitics, in
# a session of its own because the shift constraints must not be read on top of the functional
# ones.
read_mode shift
set_propagated_clock [all_clocks]
repair_routed_hold $routed_hold_margin $platform/rcx_patterns.rules

# Fill and connect
filler_placement {FILLER* DECAP*}
global_connect

# Save
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/$design_top.v

# Report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report_prefix shift_
source flow/report_timing.tcl
