# Root clock gate placement
source $::env(DOF_FLOW)/util.tcl

# Fix the root gate in the row at the clock corner beside the clock pin, so the trunk starts at the corner and the
# gate's enable logic is pulled towards it instead of the gate towards the middle of its fanout
set block [ord::get_db_block]
set root [$block findInst u_cg_root.u_icg]
if {$root == "NULL"} {
  error "dof: no root clock gate u_cg_root.u_icg"
}
set pin_x [[[$block findBTerm [dof_clock_port]] getBBox] xCenter]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
switch $::env(DOF_CLOCK_CORNER) {
  southwest { set row_y [$core yMin] }
  northwest { set row_y [expr {[$core yMax] - $row_height}] }
  default { error "dof: clock corner $::env(DOF_CLOCK_CORNER) is not southwest or northwest" }
}
set first_row ""
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_y} {
    if {$first_row == "" || [lindex [$row getOrigin] 0] < [lindex [$first_row getOrigin] 0]} {
      set first_row $row
    }
  }
}
set site_width [[$first_row getSite] getWidth]
set row_x [lindex [$first_row getOrigin] 0]
set tap_width [[dof_find_master $::env(TAP_CELL_NAME)] getWidth]
set x [expr {max($pin_x, $row_x + $tap_width + 2 * $site_width)}]
set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
$root setOrient [$first_row getOrient]
$root setLocation $x $row_y
$root setPlacementStatus FIRM
puts [format "dof: root clock gate %s fixed at %.3f %.3f" [$root getName] [dof_um $x] [dof_um $row_y]]
