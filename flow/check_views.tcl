# Belfry-CPD port slack of the routed block

source flow/setup.tcl
set spef $::env(VIEW_SPEF)
set out $::env(VIEW_CHECK_OUT)
load_stage $routed_stage
set ::clock_tree_built 1

# Read the signed-off parasitics around the constraints
read_spef $spef
read_mode func
set_propagated_clock [all_clocks]
read_spef $spef

# Write the worst setup and hold path at each port
proc port_slacks {file pessimism} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction eq "input"} { set side -from } else { set side -to }
        foreach delay {max min} {
            set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            set worst none
            set clocks {- -}
            foreach end $ends {
                set slack [get_property $end slack]
                if {$worst ne "none" && $slack >= $worst} continue
                set worst $slack
                set clocks {}
                foreach key {startpoint_clock endpoint_clock} {
                    set clock [get_property $end $key]
                    lappend clocks [expr {$clock eq "" ? "-" : [get_name $clock]}]
                }
            }
            puts $file "port $pessimism $name $direction $delay $worst [join $clocks]"
        }
    }
}

set file [open $out w]
puts $file "corner $corner"

# Find the reference registers
# The port budgets count from the clock arrival at these registers, which the black box takes
# as the arrival of the chip's own registers.
write_sdc -no_timestamp $out.sdc
set source [open $out.sdc]
set written [read $source]
close $source
foreach clock {core_clk hclk} {
    set pattern [format {-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $clock]
    if {![regexp -- $pattern $written -> name]} { error "check views: no reference register for $clock" }
    with_output_to_variable text { report_arrival -digits 3 [get_pins $name] }
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "check views: no arrival of $clock at $name"
    }
    puts $file "reference $clock $early $late $name"
}

port_slacks $file crpr

# Repeat without the pessimism removal
# An output's budget counts from a reference register inside the block, so the block gets back
# the clock path that it shares with the launching register. A black box has no such path, and
# this second pass gives the share of each difference that comes from it.
set sta_crpr_enabled 0
port_slacks $file plain
close $file
puts "check views: port slack of the routed block at $corner written to $out"
