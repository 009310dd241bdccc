# Belfry-CPD sign-off limits: the specification's targets for the
# long-life grade on ASAP7. The project's signoff/belfry_cpd.toml includes
# this file and adds what follows the implementation.

kind = "block"
kit = "asap7"

# Planned size about 50,000 instances; the ceiling is twice that
cells = 100000

[timing]
max_slew_ns = 0.070

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Page ingress, west edge
[[timing.port]]
name = "pg_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Row output, east edge
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# AHB-Lite control, south edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# Macro power estimates
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_128x64 = 1.0

# Sustained row rate while every lane holds data
[[goal]]
figure = "bench_rows_per_kcycle"
min = 1000

# Row rate across page boundaries, every next page staged at the latest
# edge that the staging rule allows
[[goal]]
figure = "bench_boundary_rows_per_kcycle"
min = 1000

# Outline held since RTL freeze: 53 % of the core at the frozen synthesis,
# 1.5:1, with its pin margin (231.120 x 156.060 um)
[[goal]]
figure = "die_area_um2"
max = 36069
