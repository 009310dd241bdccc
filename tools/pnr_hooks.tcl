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

# Hold chosen nets to a range of layers
proc set_net_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [get_nets $nets]
}

# Route the nets of a metal-only change
# Each new V1 via keeps its M1 enclosure inside the pin. laypnr's antenna cure adds diodes,
# which a metal-only change cannot take, so it is left out and the sign-off's antenna check
# judges the result.
proc route_metal_change {drc_file} {
    detailed_route -output_drc $drc_file -droute_end_iter 64 -via_in_pin_bottom_layer M1 \
        -via_in_pin_top_layer M1 -skip_antennas
}

# Count the faults of a routed layout
# laypnr's wiring check finds opens by metal alone, and its router counts rule violations without
# routing. Returns the two counts.
proc count_route_faults {drc_file} {
    set opens [check_wiring]
    detailed_route -check_only -output_drc $drc_file
    set violations 0
    if {[file exists $drc_file]} {
        set handle [open $drc_file]
        set violations [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    return [list $opens $violations]
}
