include = "signoff/belfry_cpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/belfry_cpd.synth.v"
def = "build/flow/final/belfry_cpd.def"
gds = "build/flow/final/belfry_cpd.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
