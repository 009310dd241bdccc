# Layout hooks for ECOs with laypnr

source tools/pnr_hooks.tcl

# Repair setup on the routed block
# laypnr's routed repair at the slow corner, with slew and capacitance repaired to the flow's
# slew margin, as sign-off's extraction reads a few per cent above the repair's; hold is left
# to the fast corner.
proc repair_routed_setup {extraction_rules slew_margin} {
    repair_routed_timing -skip_hold -extract_args [list -ext_model_file $extraction_rules] \
        -design_args [list -slew_margin $slew_margin]
}
