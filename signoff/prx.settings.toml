# Sagamore-PRX sign-off settings, 1.35 GHz grade

include = ["signoff/prx.limits.toml", "signoff/prx.common.toml"]
design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prx_shift.sdc"]
