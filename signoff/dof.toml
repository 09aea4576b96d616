# Concarneau-DOF sign-off, base speed grade (1.1 GHz)

include = ["signoff/dof.limits.toml", "signoff/dof_shared.toml", "signoff/bumps_landscape.toml", "signoff/grade_base.toml"]
design = "design.json"

[files]
synth = "build/synth/dof.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
