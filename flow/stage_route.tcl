# Detailed route stage output
source $::env(DOF_FLOW)/util.tcl
dof_write_stage 11_route
