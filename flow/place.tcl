# Belfry-CPD global placement

source flow/setup.tcl
set stage_dir $build_dir/place
load_stage floorplan
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Place
# The first placement, timed on the functional paths, gives the flops the places that the
# chains follow.
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Stitch the chains
source flow/scan_stitch.tcl

# Settle the chains
global_placement -density $place_density -timing_driven -incremental -pad_left 1 -pad_right 1

# Repair slew, load and fan-out
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin

# Legalize
detailed_placement
optimize_mirroring

# Repair setup
# Repair sizes and buffers but rebuilds no logic, so the equivalence check finds the
# synthesized cones again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap
detailed_placement
check_placement

# Report
estimate_parasitics -placement
source flow/report_timing.tcl

# Save
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v

# Check
source flow/checks.tcl
