# Global route stage output
source $::env(DOF_FLOW)/util.tcl

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area
dof_write_stage 10_global_route
