# Belfry-CPD constraints of one mode at one corner

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set spef $::env(VIEW_SPEF)
set mode $::env(BELFRY_MODE)
load_stage $routed_stage
set ::clock_tree_built 1

# Read the mode as sign-off does
# The port budgets pick their reference registers on the extracted clock tree, and the grade
# sets derates by corner, so each corner has its own file.
read_spef $spef
read_mode $mode
set_propagated_clock [all_clocks]
read_spef $spef

# Write it whole
set name ${design_top}_${mode}_$corner_tag.sdc
write_sdc -no_timestamp -digits 6 $views_dir/$name
puts "views: wrote $name"
