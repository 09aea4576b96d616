# Macro placement stage output
source $::env(DOF_FLOW)/util.tcl
dof_check_macros
dof_write_stage 2_macro_place
