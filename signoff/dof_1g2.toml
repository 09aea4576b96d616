# Concarneau-DOF sign-off, 1.2 GHz speed grade: the base grade's RTL, outline, pins and layers, built in its own
# folder

include = ["signoff/dof_1g2.limits.toml", "signoff/dof_shared.toml", "signoff/bumps_landscape.toml", "signoff/grade_1g2.toml"]
design = "designs/dof_1g2.json"

[files]
synth = "build/1g2/synth/dof.v"
def = "build/1g2/pnr/final.def"
gds = "build/1g2/pnr/final.gds"
