# Belfry-CPD functional mode

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# Test controls
# Hold scan shift and the reset bypass off, because this mode times the functional paths only.
set_case_analysis 0 [get_ports scan_en]
# Hold the reset synchronizers in circuit, because test_mode is static and low in use.
set_case_analysis 0 [get_ports test_mode]

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# Page ingress
set pg_inputs [get_ports {pg_tvalid pg_tdata[*] pg_tdest[*] pg_tlast}]
set_input_delay {*}$core_outside -max 360 $pg_inputs
set_input_delay {*}$core_outside -min 0 $pg_inputs
set_output_delay {*}$core_outside -max 360 [get_ports pg_tready]
set_output_delay {*}$core_outside -min 0 [get_ports pg_tready]

# Row output
set row_outputs [get_ports {row_tvalid row_tdata[*] row_tuser[*] row_tlast}]
set_output_delay {*}$core_outside -max 410 $row_outputs
set_output_delay {*}$core_outside -min 0 $row_outputs
set_input_delay {*}$core_outside -max 410 [get_ports row_tready]
set_input_delay {*}$core_outside -min 0 [get_ports row_tready]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports
set_input_delay {*}$core_outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# Bound the raw resets to their synchronizers within one period of their clock, and drop
# their hold checks, because they are asserted at any time and sampled by two flops.
set_max_delay -ignore_clock_latency 909 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset likewise, within one hclk period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Clock crossings
# Bound the schema shadow load and the handshakes from hclk within one core period, and
# drop hold, because the four-phase handshake holds the data still while it is sampled.
set_max_delay -ignore_clock_latency 909 -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound the counter snapshot and status flags to hclk within one hclk period, and drop hold,
# because the holding registers stand still while a snapshot is not pending.
set_max_delay -ignore_clock_latency 2500 -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Grade
source constraints/grade.tcl
