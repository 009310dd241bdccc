# Belfry-CPD ECO 1 on the routed 1.0 database

source flow/setup.tcl
set stage_dir $build_dir/eco
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock $signal_layers
source $::env(ECO_PATCH)
set changes [open $stage_dir/changes.txt w]
fconfigure $changes -buffering line

# Note the start cells
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# Open the incremental session before any edit
follow_edits

# Find the net behind a patch reference
proc patch_net {reference} {
    global block db new_flops
    lassign [split $reference :] kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        lnet {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "eco: no net $name in the layout" }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            return [$bterm getNet]
        }
        pin - new {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco: no instance $name for $reference" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        default { error "eco: reference $reference is not handled" }
    }
}

# Trace a clock pin up to its gate or port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} { return "pin:[$inst getName]:GCLK" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Collect the scan flops by clock source
set flops_by_source {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend flops_by_source [clock_source [$inst findITerm CLK]] $inst
}

# Find the nearest flop to a point among a list
proc nearest_flop {flops x y} {
    set best ""
    set best_distance 1e18
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    return $best
}

# Add the new flops as scan flops
# Each joins the leaf clock net of the nearest flop under the same gate, or of the nearest
# ungated flop, and is placed beside that flop, so its clock arrives as its neighbour's does.
set swap_map {}
foreach {plain scan} $scan_swap { dict set swap_map $plain $scan }
set new_flops {}
foreach entry $eco_added_flops {
    lassign $entry name cell clock d_reference
    regexp {^(\w+)(_ASAP7_75t_\w+)$} $cell -> base suffix
    if {![dict exists $swap_map $base]} { error "eco: no scan twin for $cell" }
    set master [$db findMaster "[dict get $swap_map $base]$suffix"]
    if {![dict exists $flops_by_source $clock]} { error "eco: no flop under $clock for $name" }

    # Find the flops of the same module
    set module [string range $name 0 [string last . $name]]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $module [$inst getName]] != 0} continue
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { error "eco: no flop of module $module" }
    set neighbour [nearest_flop [dict get $flops_by_source $clock] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

    # Create and wire the flop
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$inst findITerm QN] connect [odb::dbNet_create $block "eco1_q[llength $new_flops]"]
    lassign [$neighbour getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_flops [list $inst $d_reference $neighbour]
    puts $changes "flop_added $name [$master getName] clock [[$neighbour findITerm CLK] getNet] beside [$neighbour getName]"
}

# Create the cone cells
foreach entry $eco_cells {
    lassign $entry name cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "eco: no cell $cell" }
    odb::dbInst_create $block $master $name
    puts $changes "cell_added $name $cell"
}
foreach entry $eco_connections {
    lassign $entry name pin reference
    [[$block findInst $name] findITerm $pin] connect [patch_net $reference]
}
foreach entry $new_flops {
    lassign $entry inst reference
    [$inst findITerm D] connect [patch_net $reference]
}

# Move the changed endpoints onto their new cones
set endpoint_insts {}
foreach entry $eco_endpoints {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no endpoint $name" }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $reference]
    lappend endpoint_insts [$inst getName]
    puts $changes "endpoint $name $pin"
}

# Scan chains
source flow/eco_chains.tcl

# Remove the logic left without loads
# Cells whose outputs drive nothing go, repeatedly, so a replaced cone goes whole.
proc sweep_dead {} {
    global block changes
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} { set loaded 1 }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} { set loaded 1 }
                }
            }
            if {$outputs && !$loaded} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            puts $changes "cell_removed [$inst getName] [[$inst getMaster] getName]"
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
            incr removed
        }
    }
    return $removed
}
puts "eco: [sweep_dead] dead cells removed"

# Collect the touched registers
# A touched net is one on a new cell, a changed endpoint or a changed scan link. Every register,
# clock gate and macro with a pin on such a net is touched.
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            set master [$neighbour getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
                dict set touched [$neighbour getName] 1
            }
        }
    }
}
# A rectified load can be swept with the logic it fed, so endpoints are kept by name
foreach name $endpoint_insts {
    dict set touched $name 1
}
foreach inst $relinked_insts {
    dict set touched [$inst getName] 1
}
# Add the registers on paths through a rectification gate, which sit off its nets
set touched_names [lmap name [dict keys $touched] { string map {\\ {}} $name }]
foreach name $eco_touched {
    if {[lsearch -exact $touched_names $name] < 0} { lappend touched_names $name }
}
set file [open $stage_dir/touched_registers.txt w]
puts $file [join $touched_names "\n"]
close $file

# Place the new cells next to their loads
# A new cell starts at the mean of the pins it connects to that are already placed, in a few
# rounds so cells deep in a cone follow their neighbours. Every start cell is locked.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
proc place_at_pin_means {cells rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            if {[string match SDF* [[$inst getMaster] getName]]} continue
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
                $inst setPlacementStatus PLACED
            }
        }
    }
}
place_at_pin_means $new_cells 4

# Take the nearest copy of each reused net
# Where the layout buffers a register or a reused net, a new input joins the copy whose driver
# is nearest, so a cone near a lane reads the lane's own copy of a far register.
set copies_of {}
foreach {net copies} $eco_copies { dict set copies_of $net $copies }
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return ""
}
set switched 0
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $copies_of [$net getName]]} continue
        set best $net
        set best_distance 1e18
        foreach name [dict get $copies_of [$net getName]] {
            set copy [$block findNet $name]
            if {$copy eq "NULL"} continue
            set location [driver_location $copy]
            if {$location eq ""} continue
            lassign $location cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr switched
        }
    }
}
puts "eco: $switched inputs moved to a nearer copy of their net"
place_at_pin_means $new_cells 2
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} { error "eco: no place found for [$inst getName]" }
}
# Fillers stay free, so the new cells can take their rows.
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} continue
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Place, route and extract the edit
set result [follow_edits -detailed -route_args [list -droute_end_iter 64] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]]
puts "eco: follow_edits $result"

# Repair setup on the extracted layout at SS
# Only paths through the edit can miss, since 1.0 met setup everywhere. The start cells stay
# locked, so repair adds and sizes cells but moves none. Hold follows at FF in its own session.
source flow/eco_scope.tcl
repair_routed_setup $platform/rcx_patterns.rules $repair_slew_margin

# Unlock the start cells
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
close $changes
set file [open $stage_dir/start_cells.txt w]
puts $file [join [dict keys $start_cells] "\n"]
close $file

# Save
write_db $stage_dir/edit.odb
