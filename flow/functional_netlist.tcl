# Belfry-CPD functional netlist

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $build_dir/place/$design_top.odb
set block [ord::get_db_block]

# Drop the scan outputs
# The chains exist only in the layout, so the netlist compared with the RTL leaves them out.
foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} continue
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
