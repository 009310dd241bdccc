# Belfry-CPD scan shift

# Clocks
# Both clocks come from the tester at 100 MHz in phase, so they are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# Test controls
# Hold the flops in shift, because this mode times the chains.
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers, because the tester drives the resets in step with the clocks.
set_case_analysis 1 [get_ports test_mode]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Scan ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
set functional_inputs [get_ports {pg_tvalid pg_tdata[*] pg_tdest[*] pg_tlast row_tready
    ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
    core_rst_n hresetn}]
set functional_outputs [get_ports {pg_tready row_tvalid row_tdata[*] row_tuser[*] row_tlast
    ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$core_outside -max 2000 $functional_inputs
set_input_delay {*}$core_outside -min 0 $functional_inputs
set_output_delay {*}$core_outside -max 2000 $functional_outputs
set_output_delay {*}$core_outside -min 0 $functional_outputs

# Grade
source constraints/grade.tcl
