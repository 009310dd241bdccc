# Belfry-CPD scan flop swap

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Pick the flops
set to_swap {}
set kept_plain {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF[HL]QNx[0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} continue
    set name [$inst getName]
    set plain 0
    foreach pattern $scan_plain_instances {
        if {[string match $pattern $name]} { set plain 1 }
    }
    if {$plain} {
        lappend kept_plain $name
    } else {
        lappend to_swap [list $inst [dict get $scan_swap $base]_ASAP7_75t_$vt]
    }
}

# Swap each flop
# The scan flop has the same D, CLK and QN, so the new cell takes the old one's name and nets;
# SE joins scan_en and SI stays open until the chains are stitched after placement.
foreach pair $to_swap {
    lassign $pair inst scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "scan swap: no cell $scan_name" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
}
global_connect
puts "scan swap: [llength $to_swap] flops swapped, [llength $kept_plain] kept plain"
if {[llength $kept_plain] == 0} { puts "scan swap: warning, no reset synchronizer flop matched $scan_plain_instances" }
