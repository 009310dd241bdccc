# Long-life grade by corner

# Find the corner
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(BELFRY_CORNER)]} {
    set grade_corner $::env(BELFRY_CORNER)
} else {
    set grade_corner ""
    foreach grade_lib [get_libs *] {
        regexp {_(SS|TT|FF)_} [get_name $grade_lib] -> grade_corner
    }
}
switch -nocase -- $grade_corner {
    slow - SS { set grade_corner slow }
    fast - FF { set grade_corner fast }
    typical - TT { set grade_corner typical }
    default { error "grade: no corner found (set BELFRY_CORNER to slow, typical or fast)" }
}

# Pick the derates
# Aging adds 4 % late at the slow corner and 3 % early at the fast one, on top of 5 % OCV.
set grade_late_cell 1.05
set grade_early_cell 0.95
set grade_late_net 1.05
set grade_early_net 0.95
if {$grade_corner eq "slow"} { set grade_late_cell 1.09 }
if {$grade_corner eq "fast"} { set grade_early_cell 0.92 }

# Derate cells and nets
set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -early -cell_delay $grade_early_cell
set_timing_derate -late -net_delay $grade_late_net
set_timing_derate -early -net_delay $grade_early_net

# Derate typical-only views
# A Liberty file whose name carries no corner is a typical view alone (the SRAM macros),
# so its cells take 10 % more in both directions at every corner.
foreach grade_lib [get_libs *] {
    if {[regexp {_(SS|TT|FF)_} [get_name $grade_lib]]} continue
    set grade_cells [get_lib_cells [get_name $grade_lib]/*]
    set_timing_derate -late -cell_delay [expr {$grade_late_cell * 1.10}] $grade_cells
    set_timing_derate -early -cell_delay [expr {$grade_early_cell * 0.90}] $grade_cells
}

# Limit transitions
set_max_transition 70 [current_design]
set_max_transition 45 -clock_path [all_clocks]
