# Belfry-CPD flow settings

# Design
set design_top belfry_cpd
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib]
set corner_tags {slow SS typical TT fast FF}
set vt_flavors {LVT SLVT}
set lib_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# Routed database that the views and reports read
set routed_stage slew

# Floorplan
set target_utilization 0.53
set aspect_ratio 1.5
set core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Outline
# Fixed from the first synthesis with six lanes at 53 %; empty values size it from the netlist.
set core_width 226.800
set core_height 151.740

# Macros
set lane_ram_cell fakeram_256x128
set bank_ram_cell fakeregfile_128x64
set lane_row_west 8.0
set lane_row_north 1.0
set lane_channel 13.0
set lane_pair_gap 2.0
set bank_column_east 9.0
set bank_gap 4.0
set macro_halo 1.0
set channel_mouth_depth 6.0

# Pins
# Release 1.0's pins, which the chip has placed, from its LEF abstract
set footprint_reference runs/handoff/footprint-1.0.txt

# Routing layers
set signal_layers M2-M7
set clock_trunk_layers M5-M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.216
set m5_pitch 5.4
set m6_width 0.288
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 12.5
set sram_strap_width 0.12
set sram_strap_pitch 4.0
set bank_strap_pitch 1.0

# Scan
set scan_chain_count 8
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_plain_instances {*u_core_reset_sync.* *u_fabric_reset_sync.*}
set sync_first_stages {*_sync.first_stage*}

# Placement
set place_density 0.62
set repair_slew_margin 10
set repair_setup_margin 0
# Hold is repaired past the specification's 10 ps at FF in both modes, because routing takes a
# few ps back from the placement estimate; the routed ECOs of each mode mend what it takes beyond
# that.
set hold_margin 16
set scan_hold_margin 16

# Spare cells
# Spares make about 1 % of the logic instances, in groups of 20 gates and flops with a tie cell
# each. The kit has no MUX2, so AO22 with a spare inverter on the select serves as the mux. A
# group looks for its rows within spare_row_search rows of its point.
set spare_share 0.01
set spare_group {
    INVx2_ASAP7_75t_L 4 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3
    AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2 AO22x1_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_merge_groups 4
set spare_merge_radius 15.0
set spare_group_rows 4
set spare_row_window 8.0
set spare_row_search 12

# Routed hold ECO
set routed_hold_margin 14

# Clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
# BUFx16f drives the heavily loaded upper nets within about 35 ps a level. With BUFx12 the
# largest, the level above a lane's clock gate took 40 ps with its wire, over the stage budget.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_slew 34
set macro_clock_lead 100
set macro_tap_delay 40
set macro_tap_window 10
set macro_tap_rounds 5
set macro_tap_spacing 60
# Longest wire between two tap buffers after a tap climbs; 1.0's taps drove up to 73 um within
# the 45 ps clock slew limit, and a 100 um wire reached 100 ps.
set macro_tap_reach 75
set macro_tap_buffer BUFx24_ASAP7_75t_L
