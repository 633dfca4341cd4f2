include = ["signoff/madura_ldec.limits.toml", "signoff/madura_ldec.shared.toml"]
design = "design.json"

# A trial on an earlier layout names its stage: -D stage=place.
[vars]
stage = "final"

[files]
synth = "build/synth/madura_ldec.v"
def = "build/flow/$stage.def"
gds = "build/flow/final.gds"


# POWER
# The workload run opens with two D = 16 blocks and their drain, which end
# at 834.6 us, and then sends six D = 16 blocks back to back at line rate
# from 854.6 us. The window runs from there to the end of the run, so the
# figure is the power of the sustained line-rate workload.
[power]
workload = "test=workload,period_ns=7.692"
from_ns = 854600
