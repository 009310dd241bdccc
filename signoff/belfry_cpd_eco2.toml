include = ["signoff/belfry_cpd.limits.toml", "signoff/belfry_cpd.block.toml"]
name = "belfry_cpd_eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/belfry_cpd.synth.v"
def = "build/eco2/flow/final/belfry_cpd.def"
gds = "build/eco2/flow/final/belfry_cpd.gds"

# Layout of 2.0 held
# The base layers and M1 are held by the per-layer comparison with the 2.0 reference (make
# eco2-masks), since a used spare's new V1 via adds its M1 enclosure, inside the pin, to M1.
[frozen]
start = "build/flow/final/belfry_cpd.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only change that re-wires spare cells on V1 to M4"

# Nets that the change re-pins: 11 nets of 2.0 and the 10 outputs of the used spares
[[goal]]
figure = "nets_rerouted"
min = 21
max = 21
