# Belfry-CPD hold ECO at FF

source flow/setup.tcl
set stage_dir $build_dir/eco
load_stage route
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Take out the fillers
# New hold buffers need the rows that the fillers hold; the fillers go back after the repair.
remove_fillers

# Repair hold on the extracted layout
# Routing moves the gated branches' clock arrival by a few ps, which the placement estimate of the
# hold stage cannot see, so the last hold repair runs here against extracted parasitics. Each
# round routes the touched nets and extracts again. Scan shift keeps its larger margin from the
# scan hold stage, and its constraints must not be read on top of the functional ones.
read_mode func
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
source flow/report_timing.tcl
