# Belfry-CPD repair scope of an ECO

# Read the touched registers
# Repair in an ECO session acts on paths that start or end at a register of a touched net.
# Paths between two untouched registers, ports included, are taken out of this session's
# timing, so no repair reaches a part of the block that the ECO left alone.
set file [open $stage_dir/touched_registers.txt]
set touched {}
foreach name [split [string trim [read $file]] "\n"] { dict set touched $name 1 }
close $file
set untouched {}
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_sequential] || [string match fake* $cell] || [string match ICG* $cell]} {
        if {![dict exists $touched $name]} { lappend untouched $inst }
    }
}
set_false_path -setup -hold -from [concat $untouched [all_inputs]] -to [concat $untouched [all_outputs]]
puts "eco scope: [dict size $touched] touched registers, [llength $untouched] left out of repair"
