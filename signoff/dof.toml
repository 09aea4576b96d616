# Concarneau-DOF sign-off

include = ["signoff/dof.limits.toml", "signoff/dof_shared.toml"]
design = "design.json"

[files]
synth = "build/synth/dof.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
