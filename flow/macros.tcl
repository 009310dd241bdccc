# Belfry-CPD macro placement

# Find the macros
proc macros_of {block cell} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set lane_rams [macros_of $block $lane_ram_cell]
set bank_rams [macros_of $block $bank_ram_cell]
if {[llength $lane_rams] < 6 || [llength $lane_rams] > 8 || [llength $bank_rams] != 4} {
    error "macros: found [llength $lane_rams] lane SRAMs and [llength $bank_rams] row banks, expected 6 to 8 and 4"
}

# Snap to the site grid
proc snap_x {x} { global site_width; expr {round($x / $site_width) * $site_width} }
proc snap_y {y} { global row_height; expr {round($y / $row_height) * $row_height} }

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Place the lane SRAMs
# Mirrored pairs along the north edge from the west: the even lane is mirrored (MY), so the
# pins of both face the channel between them, where that pair of lanes has its logic.
set lane_master [[$block findInst [lindex $lane_rams 0]] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lane_y [snap_y [expr {$core_top - $lane_row_north - $lane_height}]]
set pair_pitch [expr {2 * $lane_width + $lane_channel + $lane_pair_gap}]
set channels {}
set pair 0
foreach {west east} $lane_rams {
    set west_x [snap_x [expr {$core_left + $lane_row_west + $pair * $pair_pitch}]]
    set east_x [snap_x [expr {$west_x + $lane_width + $lane_channel}]]
    place_macro -macro_name $west -location [list $west_x $lane_y] -orientation MY
    set lane_row_east [expr {$west_x + $lane_width}]
    if {$east ne ""} {
        place_macro -macro_name $east -location [list $east_x $lane_y] -orientation R0
        lappend channels [list [expr {$west_x + $lane_width}] $east_x]
        set lane_row_east [expr {$east_x + $lane_width}]
    }
    incr pair
}

# Place the row banks
# One column in the east strip, pins facing west toward the crossbar and merge.
set bank_master [[$block findInst [lindex $bank_rams 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_x [snap_x [expr {$core_right - $bank_column_east - $bank_width}]]
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set bank_top [expr {($core_top + $core_bottom + $column_height) / 2}]
foreach bank $bank_rams index {0 1 2 3} {
    set bank_y [snap_y [expr {$bank_top - ($index + 1) * $bank_height - $index * $bank_gap}]]
    place_macro -macro_name $bank -location [list $bank_x $bank_y] -orientation R0
}
set east_strip_width [expr {$core_right - $lane_row_east}]
puts "macros: lane row ends at [format %.2f $lane_row_east] um, east strip [format %.2f $east_strip_width] um"

# Keep the channel mouths open
# A soft blockage at the south end of each channel keeps the placer from packing the mouth
# that all of the pair's SRAM pins route through.
foreach channel $channels {
    lassign $channel mouth_left mouth_right
    set blockage [odb::dbBlockage_create $block \
        [expr {round($mouth_left * $dbu)}] [expr {round(($lane_y - $channel_mouth_depth) * $dbu)}] \
        [expr {round($mouth_right * $dbu)}] [expr {round(($lane_y + $channel_mouth_depth) * $dbu)}]]
    $blockage setSoft
}
