# Belfry-CPD design setup

source flow/settings.tcl
set_thread_count $::env(THREADS)

# Load the layout tool's own steps
# The hooks give the few steps that OpenROAD's commands lack, such as layers for chosen nets.
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Pick the corner
if {![info exists ::env(BELFRY_CORNER)]} { set ::env(BELFRY_CORNER) slow }
set corner $::env(BELFRY_CORNER)
set corner_tag [dict get $corner_tags $corner]

# Read the physical views
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# Read the timing views, macros last
foreach vt $vt_flavors {
    dict for {group date} $lib_dates {
        set name asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$date.lib
        if {![file exists $lib_dir/$name]} { append name .gz }
        read_liberty $lib_dir/$name
    }
}
foreach lib $macro_libs { read_liberty $lib }

# Set wire values
# M8 and M9 carry only the mesh, and the kit gives them no resistance, which stops the grid analysis.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-01

# Bar cells
# The thin x1p and xp cells crowd the routing, flops without a scan twin must not return, and
# latches come only from the scan steps. SLVT stays free for repair, and the Vt check holds its share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Load a stage
proc load_stage {stage} {
    global build_dir design_top
    read_db $build_dir/$stage/$design_top.odb
}

# Read the constraints of a mode
# The messages are kept, so the checks can fail on a constraint that matches nothing.
set sdc_messages ""
proc read_mode {mode} {
    global sdc_messages
    with_output_to_variable text { read_sdc constraints/$mode.sdc }
    puts -nonewline $text
    append sdc_messages $text
}

# Read one pin's clock arrival
# The midpoint of the early and late arrival of the rising edge, as the port budgets count it.
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
