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

proc macro_box {master wrapper} {
  set box [[dof_find_macro $master $wrapper] getBBox]
  return [list [dof_um [$box xMin]] [dof_um [$box yMin]] [dof_um [$box xMax]] [dof_um [$box yMax]]]
}

# Place every signal pin from the frozen list, which holds the base grade's pins, so that every speed grade has the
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

# Take the edges of the logic areas from the placed macros
set logic_x0 [lindex [macro_box fakeram7_256x256 u_line1] 2]
set fetch_x1 [lindex [macro_box fakeram_256x64 u_chroma1] 2]
set line_y0 [lindex [macro_box fakeram7_256x256 u_line0] 1]
set err_x0 [lindex [macro_box fakeram_256x128 u_err0] 0]

# Put the clock at the southwest corner, on an M5 track and wholly inside the die, because M5 takes
# wires only on its tracks and in the widths of its table
set target [dof_dbu [expr {$core_x0 + 1.0}]]
set clock_x ""
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  if {$x >= $target} {
    set clock_x $x
    break
  }
}
place_pin -pin_name clk -layer M5 -location [list [dof_um $clock_x] 0.3] -pin_size {0.024 0.6}

# AXI read over the fetch on the north edge
set_io_pin_constraint -pin_names [ports rd_*] -region top:$logic_x0-$fetch_x1

# AXI write along the east edge
set_io_pin_constraint -pin_names [ports wr_*] -region right:[expr {$core_y0 + 10.0}]-[expr {$core_y1 - 10.0}]

# Frame handshake, APB, second clock and resets on the south edge near the clock
set_io_pin_constraint -pin_names [ports frm_* apb_* pclk rst_n presetn] \
  -region bottom:[expr {$core_x0 + 3.0}]-$logic_x0

# Scan inputs on the west edge under the line buffers, enable and outputs on the south
set_io_pin_constraint -pin_names [ports scan_in*] -region left:$core_y0-[expr {$line_y0 - 1.0}]
set_io_pin_constraint -pin_names [ports scan_en scan_out*] -region bottom:$logic_x0-$err_x0
