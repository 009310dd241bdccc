include = ["signoff/belfry_cpd.limits.toml", "signoff/belfry_cpd.block.toml"]
name = "belfry_cpd_eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/belfry_cpd.synth.v"
def = "build/eco1/flow/final/belfry_cpd.def"
gds = "build/eco1/flow/final/belfry_cpd.gds"

# Row rate across page boundaries
[[goal]]
figure = "bench_boundary_rows_per_kcycle"
min = 1000

# Layout of 1.0 held
[frozen]
start = "build/flow/final/belfry_cpd.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 replaces the fan-in cones of the changed registers and clock gate enables: the old cones' cells go, and each new flop joins the leaf clock net of its nearest register under the same gate, with no new tree cell"
# Cells that the ECO removes or adds
except = []
# End of the generated list
