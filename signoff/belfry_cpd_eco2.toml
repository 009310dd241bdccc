include = ["signoff/belfry_cpd.limits.toml", "signoff/belfry_cpd.block.toml"]
name = "belfry_cpd_eco2"
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/belfry_cpd.synth.v"
def = "build/eco2/flow/final/belfry_cpd.def"
gds = "build/eco2/flow/final/belfry_cpd.gds"
