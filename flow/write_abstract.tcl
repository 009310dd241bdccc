# Belfry-CPD abstract and netlists

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
load_stage $routed_stage
set block [ord::get_db_block]

# Write the abstract
# Every layer that the block uses is blocked over the whole die.
set lef $views_dir/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Free M9 over the block
# The block's only M9 metal is its supply straps, which the abstract gives as pins, and the
# chip's grid meets them on that layer, so the whole-die M9 obstruction is taken out.
set file [open $lef]
set text [read $file]
close $file
set obstruction [string first "\n  OBS\n" $text]
if {$obstruction < 0} { error "views: no obstructions in $lef" }
set tail [string range $text $obstruction end]
regsub -all {\n\s+LAYER M9 ;(\n\s+RECT[^\n]*)*} $tail "" tail
set file [open $lef w]
puts -nonewline $file "[string range $text 0 [expr {$obstruction - 1}]]$tail"
close $file

# Write the netlists
# Taps, fill and decaps are physical only and stay out of both.
set physical_only {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical_only $views_dir/$design_top.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views_dir/$design_top.pg.v

puts "views: [llength [$block getBTerms]] ports written to the abstract and the netlists"
