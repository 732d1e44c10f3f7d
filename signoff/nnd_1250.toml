include = ["signoff/nnd_1250.limits.toml", "signoff/nnd_common.toml"]
design = "designs/nnd_1250.json"

[files]
synth = "build/nnd_1250/1_synth.v"
def = "build/nnd_1250/final.def"
gds = "build/nnd_1250/final.gds"

# The clock periods of this grade. The constraints, the flow and the testbench
# read them from here.
[[mode]]
name = "func"
sdc = ["constraints/nnd_func.sdc"]
vars = { CLK_PERIOD_PS = "800", AXI_CLK_PERIOD_PS = "1600" }

[[mode]]
name = "shift"
sdc = ["constraints/nnd_shift.sdc"]
vars = { SHIFT_PERIOD_PS = "10000" }

# Revision 1.4's power goal at 1.25 GHz on the workload: the SRAM clocks are
# gated by their accesses. A target of the revision, not a limit of the
# specification.
[[goal]]
figure = "power_mw"
max = 48.0
