# Before global placement
source $::env(DOF_FLOW)/root_gate.tcl
source $::env(DOF_FLOW)/scan_enable.tcl
