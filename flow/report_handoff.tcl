# Belfry-CPD hand-off timing of one mode at one corner

source flow/setup.tcl
set spef $::env(VIEW_SPEF)
set mode $::env(BELFRY_MODE)
set out $::env(HANDOFF_TIMING_DIR)
file mkdir $out
load_stage $routed_stage
set ::clock_tree_built 1

# Read the mode on the signed-off parasitics
read_spef $spef
read_mode $mode
set_propagated_clock [all_clocks]
read_spef $spef
set title "$mode at $corner_tag, routed database with the sign-off SPEF ([file tail $spef])"

# Keep the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.rpt

# Read the port budgets back as written
write_sdc -no_timestamp $out/mode.sdc
set file [open $out/mode.sdc]
set budgets {}
set references {}
set margins {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
        dict set margins $clock $side $value
    }
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -min| -max)?.*\[get_ports \{([^\}]+)\}\]}
    if {![regexp -- $pattern $line -> direction value clock side port]} continue
    set sides [expr {$side eq "" ? {max min} : [string range $side 2 end]}]
    foreach side $sides { dict set budgets $port [list $direction $clock] $side $value }
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} { dict set references $clock $pin }
}
close $file
file delete $out/mode.sdc

# Write the clocks
set file [open $out/clocks.rpt w]
puts $file "Clocks, $title, times in ps"
puts $file ""
puts $file [format "%-10s %8s %14s %14s %16s %16s" clock period "setup margin" "hold margin" "mean insertion" "reference early/late"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference "-"
    if {[dict exists $references $name]} {
        with_output_to_variable text { report_arrival -digits 1 [get_pins [dict get $references $name]] }
        if {[regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { set reference "$early/$late" }
    }
    set setup [expr {[dict exists $margins $name setup] ? [format %.1f [dict get $margins $name setup]] : "-"}]
    set hold [expr {[dict exists $margins $name hold] ? [format %.1f [dict get $margins $name hold]] : "-"}]
    puts $file [format "%-10s %8.1f %14s %14s %16.1f %16s" $name [get_property $clock period] $setup $hold \
        [mean_clock_arrival $name] $reference]
}
puts $file ""
dict for {clock pin} $references { puts $file "reference register of $clock: $pin" }
puts $file ""
with_output_to_variable text { report_clock_skew -setup -digits 1 }
puts $file $text
with_output_to_variable text { report_clock_skew -hold -digits 1 }
puts $file $text
with_output_to_variable text { report_clock_min_period }
puts $file $text
close $file

# Write the port budgets by group
set file [open $out/ports.rpt w]
puts $file "Port budgets, $title, times in ps"
puts $file "Budgets count from the reference register's clock arrival (see clocks.rpt)."
puts $file ""
puts $file [format "%-12s %-6s %-8s %5s %9s %9s %12s %12s" group side clock ports "max" "min" "worst setup" "worst hold"]
set groups {}
dict for {port entry} $budgets {
    set group [expr {[regexp {^(pg_|row_|ahb_|scan_in|scan_out)} $port -> prefix] ? "$prefix*" : $port}]
    dict lappend groups [list $group {*}[dict keys $entry]] $port
}
dict for {key ports} $groups {
    lassign $key group side_clock
    lassign $side_clock side clock
    set range {}
    foreach side_name {max min} {
        set values [lsort -real -unique [lmap port $ports {
            set entry [dict get $budgets $port $side_clock]
            if {![dict exists $entry $side_name]} continue
            dict get $entry $side_name
        }]]
        if {![llength $values]} {
            lappend range "-"
        } elseif {[llength $values] == 1} {
            lappend range [format %.1f [lindex $values 0]]
        } else {
            lappend range "[format %.1f [lindex $values 0]]..[format %.1f [lindex $values end]]"
        }
    }
    lassign $range maximum minimum
    set slacks {}
    foreach delay {max min} {
        set option [expr {$side eq "input" ? "-from" : "-to"}]
        set worst "-"
        foreach end [find_timing_paths $option [get_ports $ports] -path_delay $delay -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "-" || $slack < $worst} { set worst $slack }
        }
        lappend slacks [expr {$worst eq "-" ? "-" : [format %.1f $worst]}]
    }
    puts $file [format "%-12s %-6s %-8s %5d %9s %9s %12s %12s" $group $side $clock [llength $ports] \
        $maximum $minimum {*}$slacks]
}
puts $file ""
puts $file "Worst input and output paths"
with_output_to_variable text { report_checks -from [all_inputs] -path_delay max -format full_clock_expanded -digits 1 }
puts $file $text
with_output_to_variable text { report_checks -from [all_inputs] -path_delay min -format full_clock_expanded -digits 1 }
puts $file $text
with_output_to_variable text { report_checks -to [all_outputs] -path_delay max -format full_clock_expanded -digits 1 }
puts $file $text
with_output_to_variable text { report_checks -to [all_outputs] -path_delay min -format full_clock_expanded -digits 1 }
puts $file $text
close $file
puts "handoff: $mode timing at $corner written to $out"
