# Belfry-CPD ECO 1 shift hold repair and fill

source flow/setup.tcl
set stage_dir $build_dir/eco
read_db $stage_dir/hold.odb
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Lock the start cells
# The shift constraints are read in a session of their own, as at the scan hold stage. Only the
# changed scan links can miss, since 1.0 met shift hold with its wider margin everywhere.
set file [open $stage_dir/start_cells.txt]
set start_names [split [string trim [read $file]] "\n"]
close $file
set unlocked {}
foreach name $start_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set cell [[$inst getMaster] getName]
    if {[string match FILLER* $cell] || [string match DECAP* $cell]} continue
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
}

source flow/eco_scope.tcl

# Repair shift hold on the extracted layout
repair_routed_hold $scan_hold_margin $platform/rcx_patterns.rules
foreach inst $unlocked { $inst setPlacementStatus PLACED }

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
