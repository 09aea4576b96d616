# Timing of the released layout before a metal ECO
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DOF_FLOW)/util.tcl
source $::env(DOF_FLOW)/metal_eco_timing.tcl

load_design 6_0_base.odb 6_0_base.sdc
dof_eco_mode func
dof_eco_parasitics $::env(DOF_ECO_SPEF)
dof_eco_timing before $::env(DOF_ECO_TIMING)
dof_eco_violations $::env(DOF_ECO_VIOLATIONS)

# Write the setup slack at the slow corner of each pin that the patch will drive
if {[info exists ::env(DOF_ECO_SINKS)]} {
  set source [open $::env(DOF_ECO_SINKS)]
  set out [open $::env(DOF_ECO_SINK_SLACK).tmp w]
  foreach pin [split [string trim [read $source]] \n] {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay max -scenes slow]
    if {![llength $paths]} {
      error "dof: $pin has no timed path"
    }
    puts $out [format "%s\t%.1f" $pin [expr {[[lindex $paths 0] slack] * 1e12}]]
  }
  close $source
  close $out
  file rename -force $::env(DOF_ECO_SINK_SLACK).tmp $::env(DOF_ECO_SINK_SLACK)
}
