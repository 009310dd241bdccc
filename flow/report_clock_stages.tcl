# Belfry-CPD clock tree stages

source flow/setup.tcl
set stage_dir $build_dir/final
load_stage $routed_stage
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Find the cell output that drives a pin, or nothing at the port
proc tree_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { return $other }
    }
    return ""
}

# Find the clock input of a tree cell
proc tree_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
    }
    return ""
}

# Read a pin's arrival once
array set arrivals {}
proc tree_arrival {name} {
    global arrivals
    if {![info exists arrivals($name)]} {
        set arrivals($name) [clock_arrival [get_pins $name] core_clk]
    }
    return $arrivals($name)
}

# Trace every core_clk register up to the port
set sinks [::clock_arrival::sinks core_clk]
set sinks [dict get $sinks [lindex [dict keys $sinks] 0]]
set file [open $stage_dir/${corner}_clock_stages.txt w]
puts $file "corner $corner"
set traced 0
dict for {pin total} $sinks {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} { error "clock stages: no database pin for $name" }
    set stages {}
    while {[set driver [tree_driver $iterm]] ne ""} {
        set inst [$driver getInst]
        set iterm [tree_input $inst]
        if {$iterm eq ""} { error "clock stages: no clock input on [$inst getName]" }
        set in_time [tree_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
        set out_time [tree_arrival "[$inst getName]/[[$driver getMTerm] getName]"]
        set stages [linsert $stages 0 "[[$inst getMaster] getName]:[format %.1f $in_time]:[format %.1f $out_time]"]
    }
    puts $file "sink $name [format %.1f $total] [join $stages { }]"
    incr traced
}

# List the hclk registers' arrival
set hclk_sinks [::clock_arrival::sinks hclk]
set hclk_sinks [dict get $hclk_sinks [lindex [dict keys $hclk_sinks] 0]]
dict for {pin total} $hclk_sinks {
    puts $file "hclk_sink [get_full_name $pin] [format %.1f $total]"
}
close $file
puts "clock stages: $traced core_clk and [dict size $hclk_sinks] hclk registers traced at $corner"
