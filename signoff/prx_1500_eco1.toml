# Sagamore-PRX sign-off configuration, release 1.3 (credit status on the 1.5 GHz grade)

include = ["signoff/prx_1500.limits.toml", "signoff/prx.common.toml"]
design = "designs/prx_1500_eco1.json"

# The ECO writes its layout under build/1500/eco1 (make eco1-1500), from the
# release 1.2 layout under build/1500/pnr. The reference netlist is the
# patched RTL, synthesized with the grade's settings.
[files]
synth = "$eco_dir/synth/prx.synth.v"
def = "$eco_dir/pnr/prx.final.def"
gds = "$eco_dir/pnr/prx.final.gds"

[vars]
eco_dir = "build/1500/eco1"
start_dir = "build/1500/pnr"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prx_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_shift.sdc"]

# Metal-only change: base layers, boundary and the masks of M1 and M6 up
[frozen]
start = "$start_dir/prx.final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.3 connects spare cells of release 1.2 in M2 to M5 and V1 to V4 only, so that the base layers and the other masks can be reused"

# Targets of the ECO
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.025
