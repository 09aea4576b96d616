# Endpoint slack of the released layout before a metal ECO
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DOF_FLOW)/util.tcl
source $::env(DOF_FLOW)/metal_eco_timing.tcl

load_design 6_0_base.odb 6_0_base.sdc
dof_eco_mode func
dof_eco_parasitics $::env(DOF_ECO_SPEF)

# Write the setup slack at the slow corner and the hold slack at the fast one of every pin that a pattern matches,
# then the worst of each pattern. A pattern that matches no pin, or a pin without a timed path, stops the session.
set out [open $::env(DOF_ECO_ENDPOINT_SLACK).tmp w]
foreach pattern [split $::env(DOF_ECO_ENDPOINTS)] {
  if {$pattern eq ""} {
    continue
  }
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "dof: no pin matches $pattern"
  }
  set worst_setup ""
  set worst_hold ""
  foreach pin $pins {
    set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
    set hold [find_timing_paths -to $pin -path_delay min -scenes fast]
    if {![llength $setup] || ![llength $hold]} {
      error "dof: [get_full_name $pin] has no timed path"
    }
    set setup [expr {[[lindex $setup 0] slack] * 1e12}]
    set hold [expr {[[lindex $hold 0] slack] * 1e12}]
    puts $out [format "%s\t%.1f\t%.1f" [get_full_name $pin] $setup $hold]
    if {$worst_setup eq "" || $setup < $worst_setup} {
      set worst_setup $setup
      set worst_setup_pin [get_full_name $pin]
    }
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }
  puts [format "dof: %d pins match %s: worst setup %.1f ps at the slow corner (%s), worst hold %.1f ps at the fast\
    corner" \
    [llength $pins] $pattern $worst_setup $worst_setup_pin $worst_hold]
}
close $out
file rename -force $::env(DOF_ECO_ENDPOINT_SLACK).tmp $::env(DOF_ECO_ENDPOINT_SLACK)
