# Held cell check on a broken copy

# Read a layout with its spare islands and the lists of held cells in DOF_BUILD
read_db $::env(DOF_DB)
source [file dirname [info script]]/../../flow/util.tcl
set block [ord::get_db_block]

proc expect_stop {label} {
  if {[catch {dof_check_held} message]} {
    puts "held_cells: $label: the check stopped as it should: $message"
    return 1
  }
  puts "held_cells: $label: the check passed"
  return 0
}

# Check the intact layout, which must pass
if {[catch {dof_check_held} message]} {
  puts "held_cells: FAIL, the intact layout stopped the check: $message"
  exit 1
}

# Give a spare gate another flavour, then put it back
set stopped 0
set gate [$block findInst spare_000_nand2]
set tie [$block findInst {u_regs.g_revision\[1\].g_tie.u_tie}]
if {$gate == "NULL" || $tie == "NULL"} {
  puts "held_cells: FAIL, no spare_000_nand2 or revision tie 1 in $::env(DOF_DB)"
  exit 1
}
set master [$gate getMaster]
$gate setDoNotTouch 0
$gate swapMaster [dof_find_master NAND2x1_ASAP7_75t_R]
incr stopped [expect_stop "spare gate in RVT"]
$gate swapMaster $master

# Take a spare input off its tie, then put it back
set input [$gate findITerm A]
set net [$input getNet]
$net setDoNotTouch 0
$input disconnect
incr stopped [expect_stop "spare input untied"]
$input connect $net

# Remove a revision tie
$tie setDoNotTouch 0
odb::dbInst_destroy $tie
incr stopped [expect_stop "revision tie removed"]

if {$stopped == 3} {
  puts "held_cells: PASS"
  exit 0
}
puts "held_cells: FAIL, the check passed [expr {3 - $stopped}] of 3 broken copies"
exit 1
