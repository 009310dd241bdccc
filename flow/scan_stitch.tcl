# Belfry-CPD scan stitching

set db [ord::get_db]

# Trace a clock pin to its port
# Walk back through clock gates, buffers and inverters to the clock port that drives the pin.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Collect the scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "scan stitch: no clock port reaches [$inst getName]" }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]
}

# Order each domain along a serpentine
# Bands of about one chain's height are walked west to east and back, so a chain is a compact
# patch and consecutive flops are neighbours.
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / (2 * $scan_chain_count)}]
proc serpentine {entries core band_height} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set band [expr {($y - [$core yMin]) / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $entry]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}
set domains [lsort [dict keys $flops]]
set order {}
set domain_of {}
foreach domain $domains {
    foreach entry [serpentine [dict get $flops $domain] $core $band_height] {
        lappend order [lindex $entry 0]
        lappend domain_of $domain
    }
}

# Cut into balanced chains
# The domains follow each other in one sequence, so only the chain at a domain boundary
# changes clock, and it does so once.
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set length [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
    lappend chains [list $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]
}

# Keep synchronizer first stages off the chain ends
# A chain that ends on a synchronizer's first stage would put scan_out behind a metastable flop.
# Synchronizers sit side by side, so the nearest flop that is no first stage moves to the end.
proc is_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}
foreach range $chains {
    lassign $range first last
    set swap $last
    while {$swap > $first && [is_first_stage [lindex $order $swap] $sync_first_stages]} {
        incr swap -1
    }
    if {$swap != $last} {
        set end [lindex $order $last]
        set order [lreplace [lreplace $order $last $last [lindex $order $swap]] $swap $swap $end]
        set end_domain [lindex $domain_of $last]
        set domain_of [lreplace [lreplace $domain_of $last $last [lindex $domain_of $swap]] $swap $swap $end_domain]
    }
}

# Free the scan ports
# The RTL ties scan_out low; the tie cells go once nothing else reads them.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc detach_output {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        odb::dbNet_destroy $net
    }
}

# Stitch each chain
set lockups 0
set report {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [lindex $chains $chain] first last
    set previous [port_net $block "scan_in\[$chain\]"]
    set changes 0
    for {set index $first} {$index <= $last} {incr index} {
        set inst [lindex $order $index]
        if {$index > $first && [lindex $domain_of $index] ne [lindex $domain_of [expr {$index - 1}]]} {
            # Insert a lockup latch
            # The latch is open while the launching clock is low, so the capturing domain
            # sees the bit half a cycle later and shift holds across the two clocks.
            set source [lindex $order [expr {$index - 1}]]
            set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
            lassign [$source getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr changes
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    if {$changes > 1} { error "scan stitch: chain $chain changes clock $changes times" }
    detach_output $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    lappend report [list $chain [expr {$last - $first + 1}] $changes [[lindex $order $last] getName]]
}
global_connect

# Report the chains
set file [open $stage_dir/scan_chains.txt w]
puts $file "chain flops lockups last"
foreach line $report { puts $file [join $line " "] }
close $file
puts "scan stitch: $total flops in $scan_chain_count chains, $lockups lockup latches"
