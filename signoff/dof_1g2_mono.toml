# Concarneau-DOF sign-off of revision B (ECO mono), 1.2 GHz speed grade

include = ["signoff/dof_1g2.limits.toml", "signoff/dof_shared.toml", "signoff/bumps_landscape.toml"]
design = "$build/eco/mono/design.json"

# Build folder of the layout and the ECO, changed with -D build=FOLDER
[vars]
build = "build/1g2"

[files]
synth = "$build/eco/mono/synth/dof.v"
def = "$build/eco/mono/dof.def"
gds = "$build/eco/mono/dof.gds"

# The modes of the grade, with the shift constraints of revision B, which name the MONO twins
[[mode]]
name = "func"
sdc = ["constraints/dof_func.sdc"]
vars = { DOF_CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["$build/eco/mono/constraints/dof_shift.sdc"]

# The MONO twin of the committed set, a spare flop that keeps its spare name
[[crossing]]
scheme = "qualified"
from = ["spare_024_flop"]
reason = "the committed set is stable from the rise of the request until the synchronized acknowledge, and the core captures it under the synchronized request"

# Only metal may change, so every base cell, fill included, stays where the released layout has it
[frozen]
start = "$build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "revision B re-wires spare cells and re-ties revision bits in metal, and leaves the base layers alone"
