# Belfry-CPD release 2.1 spare-cell change

source flow/setup.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_nets {}

# Wire a spare gate
# A spare's inputs leave the group's tie net for the change's nets, and its output gets a net of
# its own. The gate and the tie net stay dont_touch once it is wired.
proc eco2_use_spare {name inputs output_pin output_net} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no spare $name" }
    $inst setDoNotTouch 0
    foreach {pin net_name} $inputs {
        set net [eco2_net $net_name]
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        puts "eco2: $name/$pin [$tie getName] -> [$net getName]"
    }
    set iterm [$inst findITerm $output_pin]
    $iterm connect [eco2_net $output_net]
    puts "eco2: $name/$output_pin -> $output_net"
    $inst setDoNotTouch 1
}

# Move a gate input to another net
proc eco2_repin {name pin net_name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco2: no cell $name" }
    set iterm [$inst findITerm $pin]
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco2_net $net_name]
    puts "eco2: $name/$pin $old -> $net_name"
}

# Find a net, or make one of the change's own
proc eco2_net {name} {
    global block
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
    if {![string match eco2_* $name]} { error "eco2: no net $name" }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# List a net for routing
proc eco2_reroute {name} {
    global eco_nets
    lappend eco_nets $name
}

# Apply the change
source $::env(ECO_EDITS)
puts "eco2: [llength $eco_nets] nets to route"

# Save the change before routing
# The touched nets lose their wires here; every other net keeps its 2.0 wiring in this file,
# and the routed touched nets are spliced into it afterwards.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
write_def $stage_dir/unrouted.def

# Find the window of the change
# It spans every cell on a touched net, with 5 um of room for detours.
set eco_window_margin 5.0
set margin [expr {round($eco_window_margin * [$block getDbUnitsPerMicron])}]
set window {}
foreach name $eco_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$window eq ""} {
            set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $window x0 y0 x1 y1
            set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco2: window [lmap value $window { format %.3f [expr {$value / double([$block getDbUnitsPerMicron])}] }] um"

# Hold the other wires in the window
# The router moves wires of other nets to make way, so each net with wire in the window becomes a
# special net in this session, its shapes copied to special wires, which the router keeps.
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $eco_nets [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    lassign $window x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as special wires"

# Route the touched nets on M2 to M4
global_route -start_incremental
set_net_layers $eco_nets M2-M4
global_route -end_incremental -congestion_iterations 50
route_metal_change $stage_dir/drc.rpt
write_def $stage_dir/routed_nets.def
set file [open $stage_dir/eco_nets.txt w]
puts $file [join $eco_nets "\n"]
close $file
