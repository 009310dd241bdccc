# Layout hooks for laypnr

# Hold nets to a range of layers
# laypnr keeps the global and detailed routes of these nets, and of nets behind new
# buffers, within the range.
proc set_clock_trunk_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [get_nets $nets]
}

# Repair hold on the routed block
# laypnr's routed repair buffers against extracted parasitics, routes the touched nets and
# extracts again; slew and capacitance repair is left out, since routing met both.
proc repair_routed_hold {margin extraction_rules} {
    repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $extraction_rules] -skip_design
}

# Repair slew on the routed block
# laypnr's routed repair with its slew and capacitance repair at the given margin, and no hold
# repair; setup is repaired only where it fails, and each round routes and extracts the
# touched nets.
proc repair_routed_slew {margin extraction_rules} {
    repair_routed_timing -skip_hold -extract_args [list -ext_model_file $extraction_rules] \
        -design_args [list -slew_margin $margin]
}
