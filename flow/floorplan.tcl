# Core outline
source $::env(DOF_FLOW)/util.tcl

set block [ord::get_db_block]

# Keep RVT for the flavour assignment
dof_bar_early_rvt

set margin $::env(DOF_CORE_MARGIN)

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [dof_um [$site getWidth]]
set row_height [dof_um [$site getHeight]]

# Sum cell and macro area, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [dof_scan_twin [$master getName]]
  if {$twin != ""} {
    set master [dof_find_master $twin]
    incr flops
  }
  set area [expr {[dof_um [$master getWidth]] * [dof_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the core frozen at RTL freeze, snapped to whole sites and rows
set core_width [expr {round($::env(DOF_CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(DOF_CORE_HEIGHT) / $row_height) * $row_height}]
set core_x [expr {round($margin / $site_width) * $site_width}]
set core_y [expr {round($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

# Add the taps, one every 25 um of each row and one at each row end
set tap [dof_find_master $::env(TAP_CELL_NAME)]
set tap_area [expr {[dof_um [$tap getWidth]] * [dof_um [$tap getHeight]]}]
set rows [expr {round($core_height / $row_height)}]
set tap_total [expr {$rows * (ceil($core_width / 25.0) + 2) * $tap_area}]

set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

# Report the derivation
set report [format "cells %.1f um2 (%d flops as scan flops), taps %.1f um2, macros %.1f um2\n" \
  $cell_area $flops $tap_total $macro_area]
append report [format "core %.3f x %.3f um (%.0f um2), aspect %.3f, utilization %.1f%%\n" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
append report [format "die %.3f x %.3f um\n" $die_width $die_height]
puts -nonewline "dof: $report"
file mkdir $::env(DOF_BUILD)
set out [open $::env(DOF_BUILD)/outline.txt w]
puts -nonewline $out $report
close $out

# Hold the revision ties before the tie fanout repair, which would replace them by ties of its own, and record
# what each one drives
set ties 0
set out [open $::env(DOF_BUILD)/revision_ties.txt w]
foreach inst [$block getInsts] {
  if {[dof_is_revision_tie $inst]} {
    $inst setDoNotTouch 1
    puts $out [list [$inst getName] [[$inst getMaster] getName] [dof_output_loads $inst]]
    incr ties
  }
}
close $out
if {$ties != 8} {
  error "dof: $ties revision tie cells, expected 8"
}
puts "dof: $ties revision ties held"
