# Belfry-CPD power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, sparse M5 and M6 straps, and the M8/M9 mesh whose M9 straps are the
# block's supply pins. M6 and M8 both run east-west, so the mesh joins the vertical M5 straps
# where they cross M8, and M7 holds only the via landings of those stacks; the clock trunk
# keeps the rest of M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
# Keep each M6 strap midway between two M8 straps, because an M6 strap of the other net under
# an M8 strap leaves no room for the stacks there, which left channels between the SRAMs
# without a stack for 30 um.
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
# Run the mesh out to the block's edge, because trimmed at the last crossing it left the rows
# along the east and west edges without a stack down to M5.
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts of the upper vias as the kit's rules need; the default arrays break V6 and V8
# spacing. The stacks keep four rows, so their M6 landings stay within M6's 640 nm width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# M5 straps cross the M4 supply pins of every SRAM and bank, and join the core's M6 straps and
# the M8 mesh. The stacks to M8 feed each macro from above, so its current does not cross the
# thin M6 straps to the channels.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

# Bank grid
# A bank is half as wide as an SRAM and had only two straps of each net, which left the
# highest drop of the block at its pins, so its straps are twice as dense.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo $macro_halo
add_pdn_stripe -grid banks -layer M5 -width $sram_strap_width -pitch $bank_strap_pitch -offset [expr {$bank_strap_pitch / 4}]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.114 -max_rows 4

pdngen
