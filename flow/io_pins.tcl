# Pin placement
source $::env(DOF_FLOW)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dof_um [$core xMin]]
set core_y0 [dof_um [$core yMin]]
set core_x1 [dof_um [$core xMax]]
set core_y1 [dof_um [$core yMax]]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Place every signal pin from the layout's frozen list, if it has one, so that every build of the layout has the
# same pins. The placer then has no pin left to place.
if {$::env(DOF_PIN_FILE) ne ""} {
  set source [open $::env(DOF_PIN_FILE)]
  set placed 0
  while {[gets $source line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line \t] pin layer x y width height
    if {[$block findBTerm $pin] == "NULL"} {
      error "dof: pin $pin of $::env(DOF_PIN_FILE) is not a port of the design"
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $source
  set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$placed != $signals} {
    error "dof: $::env(DOF_PIN_FILE) places $placed pins, the design has $signals signal ports"
  }
  puts "dof: $placed pins placed from $::env(DOF_PIN_FILE)"
  return
}

# Put the clock at the layout's clock corner, on an M5 track and wholly inside the die, because M5 takes wires
# only on its tracks and in the widths of its table
set die [$block getDieArea]
set target [dof_dbu [expr {$core_x0 + 1.0}]]
set clock_x ""
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  if {$x >= $target} {
    set clock_x $x
    break
  }
}
switch $::env(DOF_CLOCK_CORNER) {
  southwest { set clock_y 0.3 }
  northwest { set clock_y [expr {[dof_um [$die yMax]] - 0.3}] }
  default { error "dof: clock corner $::env(DOF_CLOCK_CORNER) is not southwest or northwest" }
}
set clock_port [dof_clock_port]
place_pin -pin_name $clock_port -layer M5 -location [list [dof_um $clock_x] $clock_y] -pin_size {0.024 0.6}

# Keep each group of pins on its side, or on one half of it. Groups on the edge of the clock corner take the half
# next to the clock, so the register file and frame control sit by the root gate.
set clock_edge [expr {[string match south* $::env(DOF_CLOCK_CORNER)] ? "south" : "north"}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
foreach entry $::env(DOF_PIN_SIDES) {
  lassign [split $entry =] pattern where
  lassign [split $where /] sides half
  set side [lindex [split $sides ,] 0]
  set names [lsearch -all -inline -not -exact [ports $pattern] $clock_port]
  if {$names eq ""} {
    continue
  }
  switch $side {
    west - east {
      set low [expr {$core_y0 + 10.0}]
      set high [expr {$core_y1 - 10.0}]
      if {$half eq "north"} { set low $middle_y }
      if {$half eq "south"} { set high $middle_y }
      set edge [expr {$side eq "west" ? "left" : "right"}]
    }
    north - south {
      set low [expr {$core_x0 + 3.0}]
      set high [expr {$core_x1 - 3.0}]
      if {$half eq "west" || ($half eq "" && $side eq $clock_edge)} { set high $middle_x }
      if {$half eq "east"} { set low $middle_x }
      set edge [expr {$side eq "north" ? "top" : "bottom"}]
    }
    default {
      error "dof: pin side $side of $pattern is not north, south, east or west"
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
  puts [format "dof: %d pins %s on the %s edge from %.1f to %.1f um" [llength $names] $pattern $side $low $high]
}
