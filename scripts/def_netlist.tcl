# Netlist of a layout
source [file dirname [info script]]/../flow/read_views.tcl
read_def $::env(DOF_DEF)

# Write the logic only, without fill, taps and supply pins
write_verilog $::env(DOF_NETLIST)
puts "dof: wrote $::env(DOF_NETLIST) from $::env(DOF_DEF)"
