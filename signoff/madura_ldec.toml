include = ["signoff/madura_ldec.limits.toml", "signoff/madura_ldec.shared.toml"]
design = "design.json"

# A trial on an earlier layout names its stage: -D stage=place.
[vars]
stage = "final"

[files]
synth = "build/synth/madura_ldec.v"
def = "build/flow/$stage.def"
gds = "build/flow/final.gds"

