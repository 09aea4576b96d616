# Macro arrangement of the landscape layout

# Line buffers in two columns at the west, pins facing the controller channel
foreach i {0 1 2 3} {
  set line($i) [dof_find_macro fakeram7_256x256 u_line$i]
}
set line_width [dof_um [[$line(0) getMaster] getWidth]]
set line_height [dof_um [[$line(0) getMaster] getHeight]]
set line_top_y [expr {$core_y1 - $line_height}]
set line_low_y [expr {$line_top_y - $back_gap - $line_height}]
set south_strip [expr {$line_low_y - $core_y0}]
if {$south_strip < 8.0} {
  error "dof: core height leaves [format %.1f $south_strip] um under the line buffers, 8 um needed"
}
set column_east_x [expr {$core_x0 + $line_width + $::env(DOF_LB_CHANNEL)}]
place_at $line(0) $core_x0 $line_low_y MY
place_at $line(2) $core_x0 $line_top_y MY
place_at $line(1) $column_east_x $line_low_y R0
place_at $line(3) $column_east_x $line_top_y R0
set logic_x0 [expr {$column_east_x + $line_width}]

# Tile buffers in three pairs under the fetch, each pair facing its channel
set tiles {}
foreach name {u_luma0 u_luma1 u_luma2 u_luma3 u_chroma0 u_chroma1} {
  lappend tiles [dof_find_macro fakeram_256x64 $name]
}
set tile_width [dof_um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [dof_um [[[lindex $tiles 0] getMaster] getHeight]]
set pair_width [expr {2 * $tile_width + $::env(DOF_TB_CHANNEL)}]
set tiles_width [expr {3 * $pair_width + 2 * $back_gap}]

# Keep 16 um above the tile buffers for the fetch, so its rows also get taps
set fetch_strip 16.0
set tile_y [expr {$core_y1 - $fetch_strip - $tile_height}]
set tile_x [expr {($logic_x0 + $core_x1 - $tiles_width) / 2.0}]
if {$tile_x < $logic_x0 + 10.0} {
  error "dof: core too narrow for the tile buffer pairs"
}
foreach {left right} $tiles {
  place_at $left $tile_x $tile_y MY
  place_at $right [expr {$tile_x + $tile_width + $::env(DOF_TB_CHANNEL)}] $tile_y R0
  set tile_x [expr {$tile_x + $pair_width + $back_gap}]
}

# Error line on the south edge under the dither lanes, last one facing east
foreach i {0 1 2} {
  set err($i) [dof_find_macro fakeram_256x128 u_err$i]
}
set err_width [dof_um [[$err(0) getMaster] getWidth]]
set errs_width [expr {3 * $err_width + $::env(DOF_TB_CHANNEL) + $back_gap}]
set err_x [expr {$logic_x0 + 0.55 * ($core_x1 - $logic_x0) - $errs_width / 2.0}]
place_at $err(0) $err_x $core_y0 MY
set err_x [expr {$err_x + $err_width + $::env(DOF_TB_CHANNEL)}]
place_at $err(1) $err_x $core_y0 R0
place_at $err(2) [expr {$err_x + $err_width + $back_gap}] $core_y0 MY
