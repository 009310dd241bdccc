# Belfry-CPD clock tree

source flow/setup.tcl
set stage_dir $build_dir/cts
load_stage place
read_mode func
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Estimate clock wires on M5
# The trunk runs on M5 to M7, whose resistance is far below the platform's clock figure.
set_wire_rc -clock -layer M5

# Take the macro clock pins off the net
# Balanced with the registers they would deepen the whole tree; they are tapped back on after it.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} { lappend pins $iterm }
    }
    if {![llength $pins]} continue
    foreach iterm $pins { $iterm disconnect }
    lappend macro_pins $pins
}

# Build the tree
# The root buffer stands at the port, and the leaves drive up to 64 sinks at the slew aim. That
# gives about 800 leaves and at most eight levels below the root, with a clock gate in place of one
# level, which the floorplan document budgets and the insertion check holds.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_max_slew

# Time the tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk]

# Find the leaf buffers of the ungated tree
# A macro must never hang behind a clock gate, so only leaves whose branch reaches the core_clk
# port through buffers alone are used.
set leaves {}
set root_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match {SDF*} [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
        }
    }
}
proc ungated {leaf root_net} {
    set top [lindex [ancestors $leaf] end]
    expr {[[$top findITerm A] getNet] eq $root_net}
}

# List the buffers from a leaf up to the root
proc ancestors {leaf} {
    set chain [list $leaf]
    set inst $leaf
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}

# Tap the macros ahead of the registers
# Each macro gets a chain of buffers of its own, fed from an upper stage of the branch of its
# nearest leaf buffer: the first beside that stage, the last beside the macro's clock pin, and
# one at least every $macro_tap_spacing um between. The tree sees one small load, the wires keep
# the clock transition, and the macro is clocked about
# $macro_clock_lead ps before the mean register, so skew, not delay cells, meets its hold.
set ungated_leaves [lmap leaf $leaves { expr {[ungated $leaf $root_net] ? $leaf : [continue]} }]
set db [ord::get_db]

# Find the channels between the lane SRAMs
# A tap buffer between the ends of its chain that falls on an SRAM stands in the middle of the
# nearest channel, where the channel's VDD strap runs. Left to the legalizer, the buffers of the
# chains along the north edge packed the channel corners beside the final taps, 5 um from that
# strap along the thin rails, and three BUFx24 there gave the block's worst IR drop.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set lane_boxes [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_ram_cell} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set channel_middles {}
foreach west [lrange $lane_boxes 0 end-1] east [lrange $lane_boxes 1 end] {
    if {[lindex $east 0] - [lindex $west 2] > 4 * $halo} {
        lappend channel_middles [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
    }
}
proc tap_spot {x y} {
    foreach box $::lane_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x < $x_min - $::halo || $x > $x_max + $::halo || $y < $y_min - $::halo} continue
        set best $x
        foreach middle $::channel_middles {
            if {$best == $x || abs($middle - $x) < abs($best - $x)} { set best $middle }
        }
        return [list $best $y]
    }
    return [list $x $y]
}

set tap_master [$db findMaster $macro_tap_buffer]
set latest [expr {$mean - $macro_clock_lead - $macro_tap_delay}]
set taps {}
foreach pins $macro_pins {
    set pin_box [[lindex $pins 0] getBBox]
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $ungated_leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
    }
    set chain [ancestors $nearest]
    set level 0
    while {$level < [llength $chain] - 1 && [clock_arrival [get_pins [[lindex $chain $level] getName]/Y] core_clk] > $latest} {
        incr level
    }
    set source_net [[[lindex $chain $level] findITerm Y] getNet]
    set index [llength $taps]
    lassign [[lindex $chain $level] getLocation] from_x from_y
    set to_x [$pin_box xMin]
    set to_y [$pin_box yMin]
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double([$block getDbUnitsPerMicron])}]
    set stages [expr {2 + int($length / $macro_tap_spacing)}]
    set tap_chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / ($stages - 1)}]
        set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_${index}_$stage"]
        set tap_net [odb::dbNet_create $block "macro_clock_tap_${index}_${stage}_net"]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $source_net
        [$tap findITerm Y] connect $tap_net
        set spot [list [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]]
        if {$stage > 0 && $stage < $stages - 1} { set spot [tap_spot {*}$spot] }
        $tap setLocation {*}$spot
        $tap setPlacementStatus PLACED
        lappend tap_chain $tap
        set source_net $tap_net
    }
    foreach iterm $pins { $iterm connect $source_net }
    lappend taps [list [lindex $pins 0] $tap_chain $chain $level $index]
}


# Trim each tap
# A tap whose lead falls short of the aim moves one stage up its branch, and its buffers are
# spread again along the longer way, in a few rounds. Where a wire between them would pass
# $macro_tap_reach um, the tap gains a buffer first. An early macro only costs setup on the registers beside its pins, so no
# tap moves down.
for {set round 0} {$round < $macro_tap_rounds} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set trimmed {}
    set leads {}
    foreach tap $taps {
        lassign $tap iterm tap_chain chain level index
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set lead [expr {$mean - [clock_arrival $pin core_clk]}]
        lappend leads [format %.0f $lead]
        if {$lead < $macro_clock_lead - $macro_tap_window && $level < [llength $chain] - 1} {
            incr level
            set first [lindex $tap_chain 0]
            [$first findITerm A] disconnect
            [$first findITerm A] connect [[[lindex $chain $level] findITerm Y] getNet]
            lassign [[lindex $chain $level] getLocation] from_x from_y
            set to_x [[$iterm getBBox] xMin]
            set to_y [[$iterm getBBox] yMin]
            set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double([$block getDbUnitsPerMicron])}]
            while {([llength $tap_chain] - 1) * $macro_tap_reach < $length} {
                set stage [llength $tap_chain]
                set end_net [$iterm getNet]
                set macro_loads [lmap load [$end_net getITerms] { expr {[[$load getInst] getMaster] eq $tap_master ? [continue] : $load} }]
                set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_${index}_$stage"]
                set tap_net [odb::dbNet_create $block "macro_clock_tap_${index}_${stage}_net"]
                $tap_net setSigType CLOCK
                foreach load $macro_loads { $load disconnect; $load connect $tap_net }
                [$tap findITerm A] connect $end_net
                [$tap findITerm Y] connect $tap_net
                $tap setPlacementStatus PLACED
                lappend tap_chain $tap
            }
            set last [expr {[llength $tap_chain] - 1}]
            foreach tap $tap_chain stage [lsearch -all $tap_chain *] {
                set share [expr {double($stage) / $last}]
                set spot [list [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]]
                if {$stage > 0 && $stage < $last} { set spot [tap_spot {*}$spot] }
                $tap setLocation {*}$spot
            }
        }
        lappend trimmed [list $iterm $tap_chain $chain $level $index]
    }
    set taps $trimmed
    puts "cts: tap round $round, macro leads $leads ps"
}

global_connect
puts "cts: mean register arrival [format %.1f $mean] ps before the taps, [llength $taps] macros tapped ahead of it"

# Time against the built tree
# The port budgets now count from the registers' mean clock arrival.
read_mode func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold at SS, and legalize
repair_timing -setup -setup_margin $repair_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the tree
estimate_parasitics -placement
source flow/report_timing.tcl
source flow/report_clock.tcl

# Save
write_db $stage_dir/$design_top.odb
write_def $stage_dir/$design_top.def
