# Belfry-CPD slew ECO at SS

source flow/setup.tcl
set stage_dir $build_dir/slew
load_stage scan_eco
set ::clock_tree_built 1
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Take out the fillers
remove_fillers

# Repair slew on the extracted layout at SS
# The hold buffers of the FF stage and the routed wires leave a few data pins a few ps over the
# 70 ps limit at SS, where the sign-off extraction reads slightly above the flow's. The repair
# takes the slew margin of the placement stage, leaves hold alone, and routes and extracts the
# nets it touches.
read_mode func
set_propagated_clock [all_clocks]

# Free the scan controls
# The functional constraints hold scan_en and test_mode constant, which hides the slew of their
# buffer trees from the repair while the sign-off checks it (a BUFx2 of the scan_en tree drove
# 74 ps at SS). They are freed for this session only, and their paths, which shift mode times,
# are kept out of its setup repair.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
repair_routed_slew $repair_slew_margin $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
