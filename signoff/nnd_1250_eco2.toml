include = ["signoff/nnd_1250_eco2.limits.toml", "signoff/nnd_common.toml"]
design = "designs/nnd_1250_eco2.json"

# Metal-only ECO 2 (CAUSE[6] LLR_CLIPPED) on the routed layout of nnd_1250. The
# RTL, testbench and model are the patched copy that make writes from eco/.
[vars]
patched = "build/eco2"

[files]
synth = "build/nnd_1250_eco2/1_synth.v"
def = "build/nnd_1250_eco2/final.def"
gds = "build/nnd_1250_eco2/final.gds"

# The clock periods of the grade, as in signoff/nnd_1250.toml.
[[mode]]
name = "func"
sdc = ["constraints/nnd_func.sdc"]
vars = { CLK_PERIOD_PS = "800", AXI_CLK_PERIOD_PS = "1600" }

[[mode]]
name = "shift"
sdc = ["constraints/nnd_shift.sdc"]
vars = { SHIFT_PERIOD_PS = "10000" }

# A metal-only change: every cell of the start layout keeps its master and
# place, fill included, and the masks from M6 up with the vias from V5 up
# are unchanged. Spare gates lose dont_touch and are reconnected, which no
# kept item covers.
[frozen]
start = "build/nnd_1250/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only ECO 2 (CAUSE[6] LLR_CLIPPED) on the released layout of nnd_1250, built only from its spare cells"

# Goals of the patch, set from the edit list before the first layout: no
# cell added, removed, resized or moved, and a bound on the nets rerouted.
# The bound came from the first edit list (94 nets, of which 22 were tie
# and scan nets of the used spare groups) with a quarter more for held
# nets that cover a chosen spare's pins. The present edit list has 61
# nets (17 tie and scan nets), and each spare buffer of the repair adds
# its output net and its group's tie net, so the bound stands.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
