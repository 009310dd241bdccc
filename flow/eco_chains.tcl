# Belfry-CPD scan chain edits of an ECO

# Name the scan input and output of a chain element
proc scan_pins {inst} {
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} { return {SI QN} }
    if {[string match DLL* $cell]} { return {D Q} }
    return {}
}

# Walk a scan net back through buffers and inverters
# Returns the element or port that drives it, and the net that element drives.
proc scan_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port:[$bterm getName] $net] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list "" $net] }
        set inst [$driver getInst]
        if {[llength [scan_pins $inst]]} { return [list $inst $net] }
        set cell [[$inst getMaster] getName]
        if {![string match BUF* $cell] && ![string match INV* $cell] && ![string match HB* $cell]} {
            return [list "" $net]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list "" NULL]
}

# Trace a chain back from its scan output
# Gives the elements from scan input to scan output, the net at the head's scan input, and the
# pin or port on the tail's output net that leads to the scan output.
proc trace_chain {chain} {
    global block
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set sink $bterm
    set net [$bterm getNet]
    set elements {}
    set sinks {}
    for {set count 0} {$count < 4000} {incr count} {
        # Find the next element up the chain and the sink on its output
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} { set driver $port }
            }
            if {$driver eq ""} { error "eco chains: chain $chain has an undriven net [$net getName]" }
            if {[string match *dbBTerm* $driver]} {
                if {[$driver getName] ne "scan_in\[$chain\]"} { error "eco chains: chain $chain starts at [$driver getName]" }
                return [list [lreverse $elements] [lreverse $sinks] $head_net]
            }
            set inst [$driver getInst]
            if {[llength [scan_pins $inst]]} break
            set sink [$inst findITerm A]
            set net [$sink getNet]
        }
        lappend elements $inst
        lappend sinks $sink
        set sink [$inst findITerm [lindex [scan_pins $inst] 0]]
        set net [$sink getNet]
        set head_net $net
    }
    error "eco chains: chain $chain does not end"
}

# Trace a clock pin to its port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} { set input [$source findITerm A] }
        set net [$input getNet]
    }
    return ""
}

# Tell a synchronizer's first stage
proc is_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Read the chains
set scan_out_buffer BUFx2_ASAP7_75t_L
set chains {}
set head_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [trace_chain $chain] elements sinks head_net
    lappend chains $elements
    lappend head_nets $head_net
}
proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}
proc flop_count {elements} {
    set count 0
    foreach inst $elements {
        if {[string match SDF* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
puts "eco chains: [join [lmap elements $chains { flop_count $elements }] { }] flops before the edit"

# Bypass the removed flops
set removed_flops {}
foreach name $eco_removed_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco chains: no flop $name to remove" }
    lappend removed_flops $inst
}
set kept {}
foreach elements $chains {
    set remaining {}
    foreach inst $elements {
        if {$inst ni $removed_flops} { lappend remaining $inst }
    }
    lappend kept $remaining
}
set chains $kept

# Insert each new flop after the nearest flop of its clock domain
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set domain [clock_port $inst]
    lassign [$inst getLocation] x y
    set best_chain -1
    set best_index -1
    set best_distance 1e18
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set index 0
        foreach other [lindex $chains $chain] {
            if {[string match SDF* [[$other getMaster] getName]] && [clock_port $other] eq $domain} {
                lassign [$other getLocation] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$distance < $best_distance} {
                    set best_chain $chain
                    set best_index $index
                    set best_distance $distance
                }
            }
            incr index
        }
    }
    if {$best_chain < 0} { error "eco chains: no chain in the domain of [$inst getName]" }
    lset chains $best_chain [linsert [lindex $chains $best_chain] [expr {$best_index + 1}] $inst]
    puts $changes "chain_insert [$inst getName] chain $best_chain after [[lindex $chains $best_chain $best_index] getName]"
}

# Balance the chains
# The chains follow one serpentine, so moving the cuts between neighbouring chains moves only
# flops at chain ends. The first chains take the odd flops, as at stitching.
set sequence [concat {*}$chains]
set total [flop_count $sequence]
set balanced {}
set position 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
    set elements {}
    set count 0
    while {$count < $length || ($position < [llength $sequence] && ![is_flop [lindex $sequence $position]])} {
        set inst [lindex $sequence $position]
        lappend elements $inst
        if {[string match SDF* [[$inst getMaster] getName]]} { incr count }
        incr position
    }
    if {[is_first_stage [lindex $elements end] $sync_first_stages]} {
        error "eco chains: chain $chain would end on synchronizer stage [[lindex $elements end] getName]"
    }
    lappend balanced $elements
}
if {$position != [llength $sequence]} { error "eco chains: [expr {[llength $sequence] - $position}] elements left over" }

# Stitch the chains anew where a link changed
# A scan input that is not fed by its predecessor, directly or through buffers, is wired to the
# predecessor's output, or to the chain's scan input net at the head. The path to the scan
# output moves to the new tail.
set relinked 0
set relinked_insts {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set previous ""
    set plan {}
    foreach inst [lindex $balanced $chain] {
        lassign [scan_pins $inst] input output
        set iterm [$inst findITerm $input]
        lassign [scan_source [$iterm getNet]] source
        if {$previous eq ""} {
            set wanted [lindex $head_nets $chain]
            set ok [expr {$source eq "port:scan_in\[$chain\]"}]
        } else {
            set wanted [[$previous findITerm [lindex [scan_pins $previous] 1]] getNet]
            set ok [expr {$source eq $previous}]
        }
        if {!$ok} {
            lappend plan [list $iterm $wanted]
            lappend relinked_insts $inst
            if {$previous ne ""} { lappend relinked_insts $previous }
        }
        set previous $inst
    }
    foreach item $plan {
        lassign $item iterm net
        $iterm disconnect
        $iterm connect $net
        incr relinked
        puts $changes "chain_link chain $chain [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    # Drive a moved scan output from the new tail
    # The old path to the port may share its buffers with functional loads, so it stays as it
    # is and the port gets a buffer of its own from the new tail. The old path's unshared
    # buffers go with the dead logic.
    set tail_net [[$previous findITerm [lindex [scan_pins $previous] 1]] getNet]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {[lindex [scan_source [$bterm getNet]] 0] ne $previous} {
        set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "eco1_scan_out_$chain"]
        set port_net [odb::dbNet_create $block "eco1_scan_out_${chain}_net"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $tail_net
        [$buffer findITerm Y] connect $port_net
        lassign [$previous getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend relinked_insts $previous
        incr relinked
        puts $changes "chain_tail chain $chain [$previous getName]"
    }
}
foreach inst $removed_flops {
    puts $changes "flop_removed [$inst getName]"
    odb::dbInst_destroy $inst
}
set chains $balanced
puts "eco chains: [join [lmap elements $chains { flop_count $elements }] { }] flops after the edit, $relinked links changed"

# Write the chain report
proc write_chain_report {path chains} {
    set file [open $path w]
    puts $file "chain flops lockups last"
    set chain 0
    foreach elements $chains {
        set lockups [expr {[llength $elements] - [flop_count $elements]}]
        puts $file "$chain [flop_count $elements] $lockups [[lindex $elements end] getName]"
        incr chain
    }
    close $file
}
write_chain_report $stage_dir/scan_chains.txt $chains
