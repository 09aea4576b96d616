# Before the placement's design repair
source $::env(DOF_FLOW)/util.tcl

dof_bar_early_rvt
