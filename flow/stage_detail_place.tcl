# Detailed placement stage output
source $::env(DOF_FLOW)/util.tcl

source $::env(DOF_FLOW)/scan_enable_regroup.tcl

dof_check_macros
dof_check_supplies
dof_check_held
dof_write_stage 8_detail_place
file copy -force $::env(DOF_BUILD)/def/8_detail_place.def $::env(DOF_BUILD)/placed.def
