# Belfry-CPD release 2.1 routed layout

source flow/setup.tcl

# Read the spliced layout
# The views and reports of the 2.0 flow load the routed stage by its name, so the layout of the
# change is saved under that name in its own build folder.
set stage_dir $build_dir/$routed_stage
file mkdir $stage_dir
read_def -order_wires $::env(ECO_SPLICED)
set ::clock_tree_built 1
set block [ord::get_db_block]

# Count the faults of the finished layout
lassign [count_route_faults $stage_dir/drc.rpt] opens violations
set file [open $stage_dir/route_check.txt w]
puts $file "wiring_faults $opens"
puts $file "drc_violations $violations"
close $file
puts "eco2: $opens wiring faults, $violations rule violations"
if {$opens || $violations} { error "eco2: the routed change has faults" }

# Save
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stage_dir/$design_top.v

# Report
read_mode func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/report_timing.tcl
