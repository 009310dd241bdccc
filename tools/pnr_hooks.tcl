# Layout hooks for laypnr

# Hold nets to a range of layers
# laypnr keeps the global and detailed routes of these nets, and of nets behind new
# buffers, within the range.
proc set_clock_trunk_layers {nets layers} {
    if {![llength $nets]} return
    set_net_routing -layers $layers [get_nets $nets]
}
