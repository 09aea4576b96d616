# Final database for sign-off

# Copy the DEF that the flow wrote before extraction, because extraction drops the router's patches
file mkdir $::env(DOF_BUILD)/def
file copy -force $::env(RESULTS_DIR)/6_final.def $::env(DOF_BUILD)/def/13_final.def
file copy -force $::env(RESULTS_DIR)/6_final.def $::env(DOF_BUILD)/final.def
puts "dof: wrote $::env(DOF_BUILD)/final.def"
