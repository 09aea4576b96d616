# Violation list of the metal ECO on the released layout, with a slack bound that puts more pins on it than one
# search returns, and limits tight enough that many pins go over them

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DOF_FLOW)/util.tcl
source $::env(DOF_FLOW)/metal_eco_timing.tcl
load_design 6_0_base.odb 6_0_base.sdc
dof_eco_mode func
dof_eco_parasitics $::env(DOF_ECO_SPEF)
set bound $::env(DOF_ECO_TEST_SLACK)
set folder $::env(DOF_ECO_TEST_DIR)
set failed 0
set message ""
proc fail {message} {
  puts "eco_violations: FAIL, $message"
  incr ::failed
}

# Lines of a list by kind
proc kinds {path} {
  set counts [dict create setup 0 hold 0 slew 0 load 0]
  set source [open $path]
  foreach line [split [string trimright [read $source] \n] \n] {
    set fields [split $line \t]
    if {[llength $fields] < 3 || ![dict exists $counts [lindex $fields 0]]} {
      close $source
      error "eco_violations: $path has a line that is no violation: $line"
    }
    dict incr counts [lindex $fields 0]
  }
  close $source
  return $counts
}

# Cut at the old limit of 1000 paths a group, the list must stop the session
if {[catch {dof_eco_violations $folder/cut.tsv $bound 1000 0} message] && [string match {*is cut at 1000 paths*} $message]} {
  puts "eco_violations: a list cut at 1000 paths stopped as it should: $message"
} else {
  fail "a list cut at 1000 paths did not stop the session for its cut: $message"
}
if {[file exists $folder/cut.tsv]} {
  fail "the cut list was left in $folder/cut.tsv"
}

# The list as the ECO writes it, and with a limit above the timer's endpoint count, which no group can fill since
# it returns one path an endpoint: both must be the same, and longer than the old limit
dof_eco_violations $folder/grown.tsv $bound
set endpoints [sta::endpoint_count]
dof_eco_violations $folder/reference.tsv $bound [expr {$endpoints + 1}] 0
set grown [kinds $folder/grown.tsv]
set reference [kinds $folder/reference.tsv]
puts "eco_violations: within $bound ps of missing: [dict get $grown setup] setup and [dict get $grown hold] hold pins;\
  with a limit of [expr {$endpoints + 1}] paths: [dict get $reference setup] and [dict get $reference hold]"
proc sorted {path} {
  set source [open $path]
  set lines [lsort [split [string trimright [read $source] \n] \n]]
  close $source
  return $lines
}
if {[sorted $folder/grown.tsv] ne [sorted $folder/reference.tsv]} {
  fail "the list differs from the one searched with a limit above the endpoint count"
}
if {[dict get $grown setup] + [dict get $grown hold] <= 1000} {
  fail "the bound of $bound ps puts no more than 1000 pins on the list, which does not test the limit"
}

# Limits far under the layout's slews and loads: the list must hold every violation that the timer counts, and a
# copy of the slew report without its last ten violations, as a report cut short would be, must stop the session
set_max_transition 15 [current_design]
set_max_capacitance 1.5 [current_design]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
set out [open $folder/limits.tsv w]
set listed [dof_eco_limits $out]
close $out
set limits [kinds $folder/limits.tsv]
puts "eco_violations: under limits of 15 ps and 1.5 fF: [dict get $limits slew] slew and [dict get $limits load] load\
  violations listed, the timer counts $slews and $loads"
if {[dict get $limits slew] != $slews || [dict get $limits load] != $loads || $slews < 10} {
  fail "the limit list holds other counts than the timer, or too few to cut"
}
set source [open $::env(OBJECTS_DIR)/metal_eco_max_slew.rpt]
set lines [split [read $source] \n]
close $source
set violated [lsearch -all $lines {*(VIOLATED)*}]
set cut [open $folder/max_slew_cut.rpt w]
puts -nonewline $cut [join [lreplace $lines [lindex $violated end-9] [lindex $violated end]] \n]
close $cut
set out [open $folder/limits_cut.tsv w]
if {[catch {dof_eco_limit_list $out max_slew $folder/max_slew_cut.rpt $slews} message] &&
    [string match {*the timer counts*} $message]} {
  puts "eco_violations: a slew report cut short stopped as it should: $message"
} else {
  fail "a slew report cut short did not stop the session for its cut: $message"
}
close $out

if {$failed} {
  exit 1
}
puts "eco_violations: PASS"
exit 0
