# Sagamore-PRX sign-off configuration, release 1.5 (1.5 GHz grade, with the
# credit status register)

include = ["signoff/prx_1500.limits.toml", "signoff/prx.common.toml"]
design = "designs/prx_1500.json"

# The grade's layout flow writes under build/1500 (make final-1500)
[files]
synth = "$grade_dir/synth/prx.synth.v"
def = "$grade_dir/pnr/prx.final.def"
gds = "$grade_dir/pnr/prx.final.gds"

[vars]
grade_dir = "build/1500"
parent_dir = "build/eco1"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prx_1500_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_shift.sdc"]

# Drop-in for the parent: the ports, pins, pin order and outline of release 1.4
[frozen]
start = "$parent_dir/prx.final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.4 in the parent's floorplan, so its boundary must be release 1.4's"

# Hold margin at FF in both modes, the SRAM inputs included
[[goal]]
figure = "hold_slack_ns"
min = 0.010
