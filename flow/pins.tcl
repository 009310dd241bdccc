# Belfry-CPD pin plan

proc ports_like {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return $found
}

set die [$block getDieArea]
set die_width_um [expr {double([$die xMax]) / $dbu}]
set die_height_um [expr {double([$die yMax]) / $dbu}]

# Place the clocks
# Both clocks come from the chip spine at the north midpoint, on M7 so the trunk can run
# over the SRAM row without a via down.
set middle [expr {$die_width_um / 2}]
place_pin -pin_name core_clk -layer $clock_pin_layer \
    -location [list [expr {$middle - $clock_pin_spacing / 2}] $die_height_um] -force_to_die_boundary
place_pin -pin_name hclk -layer $clock_pin_layer \
    -location [list [expr {$middle + $clock_pin_spacing / 2}] $die_height_um] -force_to_die_boundary

# Page ingress on the west edge
# The pins stay south of the SRAM row, where the ingress slice sits.
set band_top [expr {$lane_y - $macro_halo}]
set_io_pin_constraint -pin_names [ports_like $block {pg_*}] -region left:0-[format %.3f $band_top]

# Row output on the east edge
set_io_pin_constraint -pin_names [ports_like $block {row_*}] -region right:*

# AHB, scan, test and resets on the south edge
set_io_pin_constraint -pin_names [ports_like $block {ahb_* scan_* test_mode core_rst_n hresetn}] -region bottom:*

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
