--- a/constraints/dof_shift.sdc
+++ b/constraints/dof_shift.sdc
@@ -55,6 +55,8 @@
 # which case analysis leaves in place. The hold check of exactly these paths is dropped; the scan shift simulation
 # drives APB traffic and the functional inputs while it shifts, and fails if any chain is disturbed.
 set_false_path -hold -from [get_pins u_cfg_sync.committed*/CLK] -to [get_pins u_cfg_sync.cfg_pending*/D]
+# The MONO bit of revision B crosses the same way between two spare flops, which keep their spare names
+set_false_path -hold -from [get_pins spare_024_flop/CLK] -to [get_pins spare_025_flop/D]
 
 # Resets
 # The tester holds both resets released while it shifts, so no reset path is timed in this mode
