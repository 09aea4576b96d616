# Macro placement
source $::env(DOF_FLOW)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dof_um [$core xMin]]
set core_y0 [dof_um [$core yMin]]
set core_x1 [dof_um [$core xMax]]
set core_y1 [dof_um [$core yMax]]
set halo $::env(DOF_MACRO_HALO)
set back_gap [expr {2 * $halo}]

# Snap down to the row grid, since place_macro rounds the other way onto its tracks
set row_height [dof_um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc place_at {inst x y orient} {
  upvar row_height row_height core_y0 core_y0
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "dof: %-40s %-3s at %8.3f %8.3f" [$inst getName] $orient [dof_um [$box xMin]] [dof_um [$box yMin]]]
}

# Arrange the macros for the layout's data flow
source $::env(DOF_FLOW)/macros_$::env(DOF_LAYOUT).tcl

# Keep cells out of gaps under 10 um between macros, or between a macro and the core edge
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set limit [dof_dbu 10.0]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set gaps {}
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    set oy0 [expr {max($ay0, $by0)}]
    set oy1 [expr {min($ay1, $by1)}]
    if {$bx0 >= $ax1 && $bx0 - $ax1 < $limit && $oy1 > $oy0} {
      lappend gaps [list $ax1 $oy0 $bx0 $oy1]
    }
    set ox0 [expr {max($ax0, $bx0)}]
    set ox1 [expr {min($ax1, $bx1)}]
    if {$by0 >= $ay1 && $by0 - $ay1 < $limit && $ox1 > $ox0} {
      lappend gaps [list $ox0 $ay1 $ox1 $by0]
    }
  }
  lassign $core_box cx0 cy0 cx1 cy1
  if {$ax0 > $cx0 && $ax0 - $cx0 < $limit} { lappend gaps [list $cx0 $ay0 $ax0 $ay1] }
  if {$ax1 < $cx1 && $cx1 - $ax1 < $limit} { lappend gaps [list $ax1 $ay0 $cx1 $ay1] }
  if {$ay0 > $cy0 && $ay0 - $cy0 < $limit} { lappend gaps [list $ax0 $cy0 $ax1 $ay0] }
  if {$ay1 < $cy1 && $cy1 - $ay1 < $limit} { lappend gaps [list $ax0 $ay1 $ax1 $cy1] }
}
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "dof: soft blockage %.3f %.3f %.3f %.3f" [dof_um $x0] [dof_um $y0] [dof_um $x1] [dof_um $y1]]
}

dof_check_macros
