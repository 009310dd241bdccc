# Belfry-CPD hold repair in scan shift at FF

source flow/setup.tcl
set stage_dir $build_dir/scan_hold
load_stage hold
set ::clock_tree_built 1
read_mode shift
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair hold in shift and legalize
# In shift both clocks come in phase from the tester, and the hclk tree is about 150 ps
# shorter than the core tree, so paths from hclk registers into core registers need delay.
# The routed shift ECO mends what routing takes from these paths.
repair_timing -hold -hold_margin $scan_hold_margin
detailed_placement
check_placement

# Report
estimate_parasitics -placement
set report_prefix shift_
source flow/report_timing.tcl

# Save
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
