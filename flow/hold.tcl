# Belfry-CPD hold repair at FF

source flow/setup.tcl
set stage_dir $build_dir/hold
load_stage cts
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold and legalize
# Hold is met at FF with the early aging derate; the SS session after this one keeps setup.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report
estimate_parasitics -placement
source flow/report_timing.tcl

# Save
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
