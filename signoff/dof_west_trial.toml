# Concarneau-DOF sign-off of the metal ECO trial on the west-facing derivative

include = ["signoff/dof_west.limits.toml", "signoff/dof_shared.toml", "signoff/bumps_west.toml", "signoff/grade_base.toml"]
name = "dof_west-trial"
design = "$build/eco/trial/design.json"

# Build folder of the base layout and the ECO, changed with -D build=FOLDER
[vars]
build = "build/west"

[files]
synth = "$build/eco/trial/synth/dof.v"
def = "$build/eco/trial/dof.def"
gds = "$build/eco/trial/dof.gds"

# Only metal may change, so every base cell, fill included, stays where the released layout has it
[frozen]
start = "$build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only change re-wires spare cells and re-ties revision bits, and leaves the base layers alone"
