# Sagamore-PRX sign-off configuration, release 1.4 (1.35 GHz grade)

include = ["signoff/prx.settings.toml"]

# The ECO writes its layout under build/eco1 (make eco1), from the layout of
# the flow under build/pnr
[files]
synth = "$synth_dir/prx.synth.v"
def = "$layout_dir/prx.final.def"
gds = "$layout_dir/prx.final.gds"

[vars]
synth_dir = "build/synth"
layout_dir = "build/eco1"
start_dir = "build/pnr"

# Only sizes and buffers may differ from the layout of the flow
[frozen]
start = "$start_dir/prx.final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.4 is an ECO on the routed layout of the flow: output drivers are sized, far outputs get a port buffer and hold buffers are added"

# Targets of the ECO
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.025
