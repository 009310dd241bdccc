# Belfry-CPD timing report

if {![info exists report_prefix]} { set report_prefix "" }

# Sum the negative slack of one path group
proc clock_slack {group {delay max}} {
    with_output_to_variable report {
        report_checks -path_delay $delay -path_group $group -format end -group_path_count 1000000 -slack_max 0 -digits 1
    }
    set worst 0.0
    set total 0.0
    foreach line [split $report "\n"] {
        if {[regexp {(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

set file [open $stage_dir/${report_prefix}timing.txt w]
foreach {group label} {core_clk core_clk hclk hclk {path delay} crossing} {
    lassign [clock_slack $group] worst total
    puts $file "${label}_wns_ps [format %.1f $worst]"
    puts $file "${label}_tns_ps [format %.1f $total]"
    puts "timing: $label WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
}
puts $file "worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach {group label} {core_clk core_clk hclk hclk} {
        lassign [clock_slack $group min] worst total
        puts $file "${label}_hold_wns_ps [format %.1f $worst]"
        puts $file "${label}_hold_tns_ps [format %.1f $total]"
        puts "timing: $label hold WNS [format %.1f $worst] ps, TNS [format %.1f $total] ps"
    }
    puts $file "worst_hold_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}
puts $file "instances [llength [$block getInsts]]"
close $file

# Keep the worst paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $stage_dir/${report_prefix}paths.txt
report_checks -path_delay max -format end -group_path_count 200 -slack_max 0 -digits 1 > $stage_dir/${report_prefix}endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${report_prefix}electrical.txt
