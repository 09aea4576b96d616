# Unloaded clock buffer check on a broken copy

# Read a layout with its clock tree, then take every sink off one leaf net
read_db $::env(DOF_DB)
source [file dirname [info script]]/../../flow/util.tcl
set block [ord::get_db_block]
set cut ""
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
    set cut $net
    break
  }
}
if {$cut == ""} {
  puts "unloaded_clock_buffer: FAIL, no leaf clock net in $::env(DOF_DB)"
  exit 1
}
puts "unloaded_clock_buffer: taking [expr {[llength [$cut getITerms]] - 1}] sinks off [$cut getName]"

# Check the intact layout, then the broken one, which must stop
dof_check_clock_loads
foreach iterm [$cut getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
if {[catch {dof_check_clock_loads} message]} {
  puts "unloaded_clock_buffer: the check stopped as it should: $message"
  puts "unloaded_clock_buffer: PASS"
  exit 0
}
puts "unloaded_clock_buffer: FAIL, the check passed a leaf buffer without sinks"
exit 1
