# Concarneau-DOF sign-off, west-facing derivative: the base grade's netlist and clock in a portrait outline with
# both AXI masters on the west edge, built in its own folder

include = ["signoff/dof_west.limits.toml", "signoff/dof_shared.toml", "signoff/bumps_west.toml", "signoff/grade_base.toml"]
design = "design.json"

[files]
synth = "build/synth/dof.v"
def = "build/west/pnr/final.def"
gds = "build/west/pnr/final.gds"
