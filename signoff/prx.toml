# Sagamore-PRX sign-off configuration, the 1.35 GHz grade's layout before
# the ECO of release 1.4

include = ["signoff/prx.settings.toml"]

# The layout flow writes the final DEF and GDS under build/pnr (make final)
[files]
synth = "$synth_dir/prx.synth.v"
def = "$layout_dir/prx.final.def"
gds = "$layout_dir/prx.final.gds"

# A run on a saved copy of the layout names its folders with -D
[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"
