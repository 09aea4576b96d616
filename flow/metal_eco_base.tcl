# Timing of the released layout before a metal ECO
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DOF_FLOW)/util.tcl
source $::env(DOF_FLOW)/metal_eco_timing.tcl

load_design 6_0_base.odb 6_0_base.sdc
dof_eco_mode func
dof_eco_parasitics $::env(DOF_ECO_SPEF)
dof_eco_timing before $::env(DOF_ECO_TIMING)
dof_eco_violations $::env(DOF_ECO_VIOLATIONS)
