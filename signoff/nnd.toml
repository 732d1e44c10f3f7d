include = ["signoff/nnd.limits.toml", "signoff/nnd_common.toml"]
design = "design.json"

[files]
synth = "build/nnd/1_synth.v"
def = "build/nnd/final.def"
gds = "build/nnd/final.gds"

# The clock periods of this grade. The constraints, the flow and the testbench
# read them from here.
[[mode]]
name = "func"
sdc = ["constraints/nnd_func.sdc"]
vars = { CLK_PERIOD_PS = "909", AXI_CLK_PERIOD_PS = "1818" }

[[mode]]
name = "shift"
sdc = ["constraints/nnd_shift.sdc"]
vars = { SHIFT_PERIOD_PS = "10000" }

# Revision 1.4's power goal at 1.1 GHz on the workload: the SRAM clocks are
# gated by their accesses. A target of the revision, not a limit of the
# specification.
[[goal]]
figure = "power_mw"
max = 42.0
