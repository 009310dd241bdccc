include = ["signoff/belfry_cpd.limits.toml", "signoff/belfry_cpd.block.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/belfry_cpd.synth.v"
def = "build/flow/final/belfry_cpd.def"
gds = "build/flow/final/belfry_cpd.gds"
