# Belfry-CPD clock report

if {![info exists report_prefix]} { set report_prefix "" }

set file [open $stage_dir/${report_prefix}clock.txt w]
set mean [mean_clock_arrival core_clk]
puts $file "core_clk_insertion_ps [format %.1f $mean]"
puts "clock: core_clk mean insertion [format %.1f $mean] ps"
puts $file "hclk_insertion_ps [format %.1f [mean_clock_arrival hclk]]"

# Compare the macro clock pins with the registers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set arrival [clock_arrival $pin core_clk]
        if {$arrival eq ""} { set lead "unclocked" } else { set lead [format %.1f [expr {$mean - $arrival}]] }
        puts $file "macro_lead_ps [$inst getName]/[[$iterm getMTerm] getName] $lead"
    }
}
close $file

report_clock_skew -setup -digits 1 > $stage_dir/${report_prefix}skew.txt
report_clock_skew -hold -digits 1 >> $stage_dir/${report_prefix}skew.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/${report_prefix}hold_paths.txt
