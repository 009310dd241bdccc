# Belfry-CPD ECO 1 hold repair at FF

source flow/setup.tcl
set stage_dir $build_dir/eco
read_db $stage_dir/edit.odb
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Lock the start cells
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

# Repair hold on the extracted layout
repair_routed_hold $routed_hold_margin $platform/rcx_patterns.rules
foreach inst $unlocked { $inst setPlacementStatus PLACED }

# Save
write_db $stage_dir/hold.odb
