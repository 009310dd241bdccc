# Belfry-CPD placement checks

set failures {}

# Look for unconstrained endpoints
with_output_to_variable setup_text { check_setup -unconstrained_endpoints }
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_text -> count]} {
    lappend failures "$count unconstrained endpoints"
}

# Look for constraints that match nothing
foreach line [split $sdc_messages "\n"] {
    if {[regexp {STA-\d+\].*not found} $line]} { lappend failures "constraint matches nothing: $line" }
}

# Check the macros
# Each macro lies inside the core on the manufacturing grid, R0 or MY, fixed, and clear of the others.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name is [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check the supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} { incr open_supplies }
    }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins not on their supply net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

# Check the port buffers
# Every functional port meets a buffer and nothing else. The clocks get their tree, the test
# controls are constant in this mode, and the scan ports join the chains after the buffers.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {core_clk hclk scan_en test_mode} || [string match scan_* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            lappend failures "port $name meets $master with no buffer between"
        }
    }
}

# Report
set file [open $stage_dir/checks.txt w]
foreach failure $failures { puts $file "FAIL $failure" }
puts $file "[llength $failures] failures"
close $file
if {[llength $failures]} {
    foreach failure $failures { puts "check: $failure" }
    error "placement checks: [llength $failures] failures"
}
puts "check: macros, supplies and constraints clean"
