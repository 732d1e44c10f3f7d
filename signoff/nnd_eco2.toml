include = ["signoff/nnd_eco2.limits.toml", "signoff/nnd_common.toml"]
design = "designs/nnd_eco2.json"

# Metal-only ECO 2 (CAUSE[6] LLR_CLIPPED) on the routed layout of nnd. The
# RTL, testbench and model are the patched copy that make writes from eco/.
[vars]
patched = "build/eco2"

[files]
synth = "build/nnd_eco2/1_synth.v"
def = "build/nnd_eco2/final.def"
gds = "build/nnd_eco2/final.gds"

# The clock periods of the grade, as in signoff/nnd.toml.
[[mode]]
name = "func"
sdc = ["constraints/nnd_func.sdc"]
vars = { CLK_PERIOD_PS = "909", AXI_CLK_PERIOD_PS = "1818" }

[[mode]]
name = "shift"
sdc = ["constraints/nnd_shift.sdc"]
vars = { SHIFT_PERIOD_PS = "10000" }
