# Unloaded buffer check on a broken copy

# Read the final layout, whose spare buffers drive nothing by design, and find a buffer that drives loads
read_db $::env(DOF_DB)
source [file dirname [info script]]/../../flow/util.tcl
set block [ord::get_db_block]
set cut ""
foreach inst [$block getInsts] {
  if {![dof_is_held $inst] && [string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm Y] getNet]
    if {$net != "NULL" && [$net getSigType] != "CLOCK" && [llength [$net getITerms]] > 1} {
      set cut $net
      break
    }
  }
}
if {$cut == ""} {
  puts "unloaded_data_buffer: FAIL, no loaded data buffer in $::env(DOF_DB)"
  exit 1
}
puts "unloaded_data_buffer: taking [expr {[llength [$cut getITerms]] - 1}] loads off [$cut getName]"

# Check the intact layout, then the broken one, which must stop
dof_check_data_loads
foreach iterm [$cut getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
if {[catch {dof_check_data_loads} message]} {
  puts "unloaded_data_buffer: the check stopped as it should: $message"
  puts "unloaded_data_buffer: PASS"
  exit 0
}
puts "unloaded_data_buffer: FAIL, the check passed a buffer without loads"
exit 1
