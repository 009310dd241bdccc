# Belfry-CPD floorplan

source flow/setup.tcl
set stage_dir $build_dir/floorplan

# Read the netlist
read_verilog $build_dir/synth/$design_top.synth.v
link_design $design_top
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core
# Cells and macros over the core give the target utilization, in a 1.5:1 outline.
set netlist_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set netlist_area [expr {$netlist_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$core_width eq ""} {
    set core_area [expr {$netlist_area / $target_utilization}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
    set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: netlist area [format %.1f $netlist_area] um2, core [format %.3f $core_width] x [format %.3f $core_height] um"

# Make the outline
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place the macros
source flow/macros.tcl

# Place the pins
source flow/pins.tcl

# Insert taps
# Rows stop a halo short of every macro, so no cell sits against a macro's pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/pdn.tcl

# Swap in scan flops
source flow/scan_swap.tcl

# Report the floorplan
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $stage_dir/floorplan.txt w]
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "netlist_area_um2 [format %.1f $netlist_area]"
puts $report "utilization_synth [format %.4f [expr {$netlist_area / $core_width / $core_height}]]"
puts $report "utilization_scan [format %.4f [expr {$cell_area / $core_width / $core_height}]]"
puts $report "east_strip_um [format %.3f $east_strip_width]"
close $report

# Save
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
write_verilog $stage_dir/$design_top.v
