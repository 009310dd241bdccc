# Belfry-CPD spare cells

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# Count the logic instances
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr logic
}
set group_size [tcl::mathop::+ {*}[dict values $spare_group]]
set group_count [expr {round($spare_share * $logic / $group_size)}]
set group_flops 0
dict for {master count} $spare_group {
    if {[string match SDF* $master]} { incr group_flops $count }
}

# Find the macros and their keep-outs
set lane_rams {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq $lane_ram_cell} { lappend lane_rams [list [$box xMin] $inst] }
}
set lane_rams [lmap item [lsort -integer -index 0 $lane_rams] { lindex $item 1 }]

# Move a point clear of the macros
# A point inside a keep-out drops to just south of it, where the logic band is.
proc clear_of_macros {point keepouts} {
    lassign $point x y
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set y [expr {$y0 - 1}] }
    }
    return [list $x $y]
}

# Find the centroid of cells by name
# Names from the netlist may keep the escape before a bracket, so the pattern is a regular
# expression.
proc centroid {block pattern} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} { error "spares: no cells match $pattern" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Put groups in the lane band
# One group sits at the centroid of each lane's logic, and one in the middle of each channel
# between an SRAM pair. A pair's two SRAMs are the neighbours with a group's width of rows
# between them; the pairs themselves stand back to back.
set points {}
for {set lane 0} {$lane < [llength $lane_rams]} {incr lane} {
    lappend points [list lane [centroid $block [format {^g_lane\\?\[%d\\?\]\.} $lane]]]
}
foreach west [lrange $lane_rams 0 end-1] east [lrange $lane_rams 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$east_box xMin] - [$west_box xMax] < 2 * $halo + $spare_row_window * $dbu} continue
    lappend points [list lane [list [expr {([$west_box xMax] + [$east_box xMin]) / 2}] \
        [expr {([$west_box yMin] + [$west_box yMax]) / 2}]]]
}

# Put groups around the merge
# The merge, the crossbar and the bank inputs meet here, so a fix to the row order lands on
# these groups. They stand on a ring about the merge's centroid.
lassign [centroid $block {^u_merge\.}] merge_x merge_y
set radius [expr {$spare_merge_radius * $dbu}]
for {set index 0} {$index < $spare_merge_groups} {incr index} {
    set angle [expr {acos(-1) * (0.25 + 2.0 * $index / $spare_merge_groups)}]
    lappend points [list merge [list [expr {round($merge_x + $radius * cos($angle))}] \
        [expr {round($merge_y + $radius * sin($angle))}]]]
}

# Spread the rest on a grid
# The pitch gives the remaining groups one cell each of the standard-cell area, and grid
# points on a macro or off rows that can hold a group, such as the strip east of the banks,
# are dropped.
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set free_area [expr {$free_area - double($x1 - $x0) * ($y1 - $y0)}]
}
set grid_groups [expr {max(1, $group_count - [llength $points])}]
set pitch [expr {sqrt($free_area / $grid_groups)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
        set inside 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1 }
        }
        set on_row 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
            if {[$box dx] >= $spare_row_window * $dbu} { set on_row 1; break }
        }
        if {!$inside && $on_row} { lappend points [list grid [list [expr {round($x)}] [expr {round($y)}]]] }
    }
}

# Map the rows and what they hold
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# List the free stretches of a row inside a window
proc free_gaps {occupied row_y x0 x1} {
    set taken {}
    if {[dict exists $occupied $row_y]} {
        foreach span [dict get $occupied $row_y] {
            lassign $span from to
            if {$to > $x0 && $from < $x1} { lappend taken $span }
        }
    }
    set gaps {}
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span from to
        if {$from > $start} { lappend gaps [list $start $from] }
        set start [expr {max($start, $to)}]
    }
    if {$start < $x1} { lappend gaps [list $start $x1] }
    return $gaps
}

# Build one group
# The group takes the rows near its point with the most free width in a window about it, and
# each cell goes to the first free stretch that holds it, on the site grid. Whatever does not
# fit goes to the window's west end, and the detailed placer legalizes every cell.
set site [expr {round($site_width * $dbu)}]
set window [expr {round($spare_row_window * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set clock_net [[$block findBTerm core_clk] getNet]
proc build_group {index point} {
    global block db rows occupied site window row_step spare_group spare_tie_cell spare_group_rows \
        spare_row_search clock_net
    lassign $point x y

    set candidates {}
    foreach row $rows {
        lassign $row row_x0 row_y row_x1 orient
        if {abs($row_y - $y) > $spare_row_search * $row_step || $x < $row_x0 || $x > $row_x1} continue
        if {$row_x1 - $row_x0 < $window} continue
        set x0 [expr {max($row_x0, min($x - $window / 2, $row_x1 - $window))}]
        set x1 [expr {$x0 + $window}]
        set free 0
        foreach gap [free_gaps $occupied $row_y $x0 $x1] { incr free [expr {[lindex $gap 1] - [lindex $gap 0]}] }
        lappend candidates [list $free [expr {abs($row_y - $y)}] [list {*}$row $x0 $x1]]
    }
    set candidates [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $candidates]]
    if {[llength $candidates] < $spare_group_rows} { error "spares: group $index finds no free rows near $x $y" }
    set chosen [lmap candidate [lrange $candidates 0 [expr {$spare_group_rows - 1}]] { lindex $candidate 2 }]

    set masters [list $spare_tie_cell]
    dict for {master count} $spare_group { lappend masters {*}[lrepeat $count $master] }
    set tie_net [odb::dbNet_create $block "spare_${index}_low"]
    set serial 0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        set width [$master getWidth]
        set kind [lindex [split $master_name _] 0]
        set name [expr {$master_name eq $spare_tie_cell ? "spare_${index}_tie" : "spare_${index}_${kind}_[incr serial]"}]
        set inst [odb::dbInst_create $block $master $name]

        set place ""
        foreach row $chosen {
            lassign $row row_x0 row_y row_x1 orient x0 x1
            foreach gap [free_gaps $occupied $row_y $x0 $x1] {
                lassign $gap from to
                set from [expr {$row_x0 + (($from - $row_x0 + $site - 1) / $site) * $site}]
                if {$from + $width <= $to} { set place [list $from $row_y $orient]; break }
            }
            if {$place ne ""} break
        }
        if {$place eq ""} {
            lassign [lindex $chosen 0] row_x0 row_y row_x1 orient x0 x1
            set place [list [expr {$row_x0 + (($x0 - $row_x0) / $site) * $site}] $row_y $orient]
        }
        lassign $place inst_x inst_y orient
        $inst setOrient $orient
        $inst setLocation $inst_x $inst_y
        $inst setPlacementStatus PLACED
        dict lappend occupied $inst_y [list $inst_x [expr {$inst_x + $width}]]

        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {$master_name eq $spare_tie_cell} {
                if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        # Keep the gates and the tie cell as built
        # A dont_touch flop stops the clock tree builder (ODB-0370), so the flops stay free.
        if {![string match SDF* $master_name]} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
}

# Build the groups
# The spare flops hang on core_clk and become leaves of its tree. With a tied clock the timer
# lists them as unclocked registers, and a change that put one to use would have to add it to a
# built tree, which a metal-only change cannot balance. On the clock, such a flop is already
# balanced and timed, and its tied D gives no path to repair until then.
set index 0
set counts {lane 0 merge 0 grid 0}
foreach item $points {
    lassign $item region point
    build_group $index [clear_of_macros $point $keepouts]
    dict incr counts $region
    incr index
}
global_connect

# Report the spares
set spare_cells [expr {$index * ($group_size + 1)}]
set file [open $stage_dir/spares.txt w]
puts $file "spare_groups $index"
puts $file "spare_cells $spare_cells"
puts $file "spare_flops [expr {$index * $group_flops}]"
dict for {region count} $counts { puts $file "spare_groups_$region $count" }
puts $file "logic_instances $logic"
puts $file "spare_share [format %.4f [expr {double($spare_cells) / $logic}]]"
close $file
puts "spares: $index groups of [expr {$group_size + 1}] cells ([dict get $counts lane] in the lane band,\
    [dict get $counts merge] about the merge, [dict get $counts grid] on a [format %.1f [expr {$pitch / $dbu}]] um grid),\
    $spare_cells cells for $logic logic instances"
