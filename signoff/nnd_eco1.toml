include = ["signoff/nnd_eco1.limits.toml", "signoff/nnd_common.toml"]
design = "designs/nnd_eco1.json"

# Functional ECO 1 (output LLR limit) on the routed layout of nnd. The RTL,
# testbench and model are the patched copy that make writes from eco/.
[vars]
patched = "build/eco1"
bench_runs = "eco/bench_runs.txt"

[files]
synth = "build/nnd_eco1/1_synth.v"
def = "build/nnd_eco1/final.def"
gds = "build/nnd_eco1/final.gds"

# The clock periods of the grade, as in signoff/nnd.toml.
[[mode]]
name = "func"
sdc = ["constraints/nnd_func.sdc"]
vars = { CLK_PERIOD_PS = "909", AXI_CLK_PERIOD_PS = "1818" }

[[mode]]
name = "shift"
sdc = ["constraints/nnd_shift.sdc"]
vars = { SHIFT_PERIOD_PS = "10000" }

# The ECO keeps the start layout. Only the patch's own cells, the gates it
# leaves dead and the fill that it replaces may differ.
[frozen]
start = "build/nnd/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the patch leaves without a load are removed, and the 15 new
# scan flops join existing clock leaves.
except = [
    "_26722_",
    "_26723_",
    "_26724_",
    "_26725_",
    "_26726_",
    "_26727_",
    "_26728_",
    "_26729_",
    "_26730_",
    "u_sequencer.pass_limit*",
    "u_sequencer.queue_limit*",
]
reason = "functional ECO 1 on the released layout of nnd: the removed gates fed only the old llr_data saturation, and the new flops hold the pass and queue limits"

# Goals of the patch, derived in the design plan (ECO section) from the edit
# list before the first layout: 153 cells (138 gates and 15 scan flops), up
# to 10 dead gates, and the patch's nets with those under the new cells.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600
