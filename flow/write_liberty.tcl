# Belfry-CPD timing view at one corner

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set spef $::env(VIEW_SPEF)
load_stage $routed_stage
set ::clock_tree_built 1

# Drop the port drivers
# write_timing_model counts an input's driving cell into every arc of that input, the clock
# ports' too (about 25 ps on this kit), so the view is written from a copy of the functional
# constraints without set_driving_cell. The chip adds its own drivers.
set source [open constraints/func.sdc]
set lines [split [read $source] "\n"]
close $source
set undriven $views_dir/work/func_${corner_tag}_undriven.sdc
file mkdir [file dirname $undriven]
set file [open $undriven w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $file

# Read the parasitics around the constraints
# The port budgets pick their reference registers on the extracted clock tree, and the
# parasitics are read again after set_load, which a load set later would miss.
read_spef $spef
with_output_to_variable text { read_sdc $undriven }
puts -nonewline $text
set_propagated_clock [all_clocks]
read_spef $spef

# Write the view
set library ${design_top}_$corner_tag
write_timing_model -library_name $library -cell_name $design_top $views_dir/$library.lib
puts "views: wrote $library from $spef at $corner"
