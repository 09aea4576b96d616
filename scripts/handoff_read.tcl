# Hand-off timer session set-up

# The kit's Liberty warns of timing groups on output ports, which the timer skips
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
