include = ["signoff/madura_ldec.limits.toml", "signoff/madura_ldec.shared.toml"]
name = "madura_ldec-eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/madura_ldec.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# RELEASE 1.2 BASE
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# The layers listed are held. Metal1 to Metal5 and Via1 to Via4 are left
# out, so the rerouted nets may change them.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 changes the reset value of max_iter in the metal and via layers alone, with spare inverters of release 1.2, so that every mask below Metal1 and above Metal5 is reused; only the signal wires on Metal1 to Metal5 and their vias may change"

# METAL-ONLY CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# LINE RATE AT RESET
[[goal]]
figure = "bench_reset_value_line_rate_dropped"
max = 0
