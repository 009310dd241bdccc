# Belfry-CPD pin plan

# Place every pin where release 1.0 has it
# The chip has placed four copies of 1.0, so each signal pin keeps 1.0's layer, shape and place.
# 1.0 derived them from the data flow: page ingress on the west edge south of the SRAM row, row
# output on the east edge, AHB, scan, test and resets on the south edge, and both clocks at the
# north midpoint on M5. The reference gives each pin's shape in microns.
set reference [open $footprint_reference]
set placed 0
while {[gets $reference line] >= 0} {
    if {[lindex $line 0] ne "pin"} continue
    lassign $line - name direction layer edge order x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed
}
close $reference

# Check that no pin was left out
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$placed != $signal_pins} { error "pins: $footprint_reference places $placed of $signal_pins signal pins" }
puts "pins: $placed pins placed as in release 1.0"
