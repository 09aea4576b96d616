# Global route stage
source $::env(DOF_FLOW)/util.tcl

# Repair slew and load on the global routes, and legalize what moved
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair setup, and hold only at the ends under the hold margin. The flow's own repair here also pads every end
# that meets the margin narrowly, some 1,000 buffers against a few dozen failing ends, while the timing ECO mends
# hold on the extracted wires anyway.
repair_timing_helper -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Write the guides again, since the repair changed them
write_guides $::env(RESULTS_DIR)/route.guide

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area
dof_write_stage 10_global_route
