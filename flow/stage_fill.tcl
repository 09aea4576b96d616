# Filler stage output
source $::env(DOF_FLOW)/util.tcl
dof_write_stage 12_fill
