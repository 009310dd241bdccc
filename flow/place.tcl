# Belfry-CPD global placement

source flow/setup.tcl
set stage_dir $build_dir/place
load_stage floorplan
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer the ports
# A buffer at every port that switches keeps the outside load and wire off the logic.
buffer_ports -inputs -outputs

# Keep the port buffers
# Setup repair takes out buffers it finds of no use, and took the buffers of three inputs in
# run r21, so each net between a port and its buffer is left as it is. The scan ports are left
# free, because the chains are stitched to them later.
foreach bterm [$block getBTerms] {
    if {[string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set master [[[lindex $loads 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    $net setDoNotTouch 1
}

# Place
# The first placement, timed on the functional paths, gives the flops the places that the
# chains follow.
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Stitch the chains
source flow/scan_stitch.tcl

# Settle the chains
global_placement -density $place_density -timing_driven -incremental -pad_left 1 -pad_right 1

# Add the spare cells
# They come after the chains are stitched, so that none joins a chain.
source flow/spares.tcl

# Repair slew, load and fan-out
# The functional constraints hold scan_en and test_mode constant, which leaves their nets
# with all their loads, so the case analysis is lifted for this repair.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $repair_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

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
