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
# The workload run opens with the release 1.3 run: reset, configuration,
# its two D = 16 blocks and their tail from 0.7 us, then the bench's drain
# value for that run's 41,000 dec_clk cycles, which end at 834.6 us at
# 7.692 ns. The window covers that stretch alone, so the power figure
# follows the same activity as in release 1.3. The six line-rate blocks
# start at 854.6 us.
[power]
workload = "test=workload,period_ns=7.692"
from_ns = 0
to_ns = 834500
