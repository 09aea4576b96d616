# Power grid and scan swap stage output
source $::env(DOF_FLOW)/util.tcl

dof_check_supplies
dof_write_stage 3_pdn

# Write each bump as a feed point on the M9 strap of its net under the pad
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dof_um [$core xMin]]
set core_y0 [dof_um [$core yMin]]
set core_x1 [dof_um [$core xMax]]
set core_y1 [dof_um [$core yMax]]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] == $m9} {
        lappend straps($net) [list [dof_um [$box xMin]] [dof_um [$box xMax]]]
      }
    }
  }
}
set sources(VDD) {}
set sources(VSS) {}
set bumps [open $::env(DOF_BUILD)/bumps.tsv w]
puts $bumps "net\tx_um\ty_um"
set column 0
for {set x [expr {$core_x0 + $::dof_bump_x0}]} {$x < $core_x1} {set x [expr {$x + $::dof_bump_pitch}]} {
  set row 0
  for {set y [expr {$core_y0 + $::dof_bump_y0}]} {$y < $core_y1} {set y [expr {$y + $::dof_bump_pitch}]} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    puts $bumps [format "%s\t%.3f\t%.3f" $net $x $y]
    # Feed every strap of the bump's net that lies under its 20 um pad, along the pad's length every 2.5 um
    set fed 0
    foreach strap $straps($net) {
      lassign $strap sx0 sx1
      if {$sx0 < $x - 10.0 || $sx1 > $x + 10.0} {
        continue
      }
      set centre [expr {($sx0 + $sx1) / 2.0}]
      for {set dy -10.0} {$dy <= 10.0} {set dy [expr {$dy + 2.5}]} {
        set feed_y [expr {$y + $dy}]
        if {$feed_y > $core_y0 && $feed_y < $core_y1} {
          lappend sources($net) [format {["M9", %.3f, %.3f]} $centre $feed_y]
        }
      }
      incr fed
    }
    if {$fed == 0} {
      error "dof: no $net strap on M9 under the pad at [format {%.1f %.1f} $x $y]"
    }
    incr row
  }
  incr column
}
close $bumps
set out [open $::env(DOF_BUILD)/power_sources.toml w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \[[join $sources($net) {, }]\]"
}
close $out
puts "dof: [llength $sources(VDD)] VDD and [llength $sources(VSS)] VSS feed points written"

source $::env(DOF_FLOW)/scan_swap.tcl
dof_check_supplies
dof_write_stage 4_scan_swap
