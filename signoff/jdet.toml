# JDET sign-off configuration (implementation side)
include = "signoff/jdet.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
