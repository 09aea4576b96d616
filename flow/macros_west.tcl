# Macro arrangement of the west-facing layout

# Snap a left edge down to the site grid, one site clear of an east core edge that the macro backs onto
set site_width [dof_um [[[lindex [$block getRows] 0] getSite] getWidth]]
proc site_x {x} {
  upvar site_width site_width core_x0 core_x0
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width - 1) * $site_width}]
}

# Line buffers in two columns against the north half of the east edge, pins facing the controller channel
# between them. The filter, west of the columns, sits between them and the tile buffers.
foreach i {0 1 2 3} {
  set line($i) [dof_find_macro fakeram7_256x256 u_line$i]
}
set line_width [dof_um [[$line(0) getMaster] getWidth]]
set line_height [dof_um [[$line(0) getMaster] getHeight]]
set line_east_x [site_x [expr {$core_x1 - $line_width}]]
set line_west_x [site_x [expr {$line_east_x - $::env(DOF_LB_CHANNEL) - $line_width}]]
set line_top_y [expr {$core_y1 - $line_height}]
set line_low_y [expr {$line_top_y - $back_gap - $line_height}]
place_at $line(2) $line_west_x $line_top_y MY
place_at $line(0) $line_west_x $line_low_y MY
place_at $line(3) $line_east_x $line_top_y R0
place_at $line(1) $line_east_x $line_low_y R0

# Tile buffers in a column of three pairs under the north strip, each pair facing its channel. The fetch takes
# the strip between them and the read pins on the west edge, and the raster the space east of them.
set tiles {}
foreach name {u_luma0 u_luma1 u_luma2 u_luma3 u_chroma0 u_chroma1} {
  lappend tiles [dof_find_macro fakeram_256x64 $name]
}
set tile_width [dof_um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [dof_um [[[lindex $tiles 0] getMaster] getHeight]]
set fetch_strip 16.0
set north_strip 16.0
set tile_x [expr {$core_x0 + $fetch_strip}]
set tile_y [expr {$core_y1 - $north_strip - $tile_height}]
foreach {left right} $tiles {
  place_at $left $tile_x $tile_y MY
  place_at $right [expr {$tile_x + $tile_width + $::env(DOF_TB_CHANNEL)}] $tile_y R0
  set tile_y [expr {$tile_y - $back_gap - $tile_height}]
}
if {$tile_x + 2 * $tile_width + $::env(DOF_TB_CHANNEL) > $line_west_x - 20.0} {
  error "dof: core too narrow for the raster between the tile buffers and the line buffers"
}

# Error lines in the southeast corner under the line buffers, the first facing the dither lanes to the west and
# the other two facing their own channel
foreach i {0 1 2} {
  set err($i) [dof_find_macro fakeram_256x128 u_err$i]
}
set err_width [dof_um [[$err(0) getMaster] getWidth]]
set err_height [dof_um [[$err(0) getMaster] getHeight]]
set err_east_x [site_x [expr {$core_x1 - $err_width}]]
set err_middle_x [site_x [expr {$err_east_x - $::env(DOF_TB_CHANNEL) - $err_width}]]
set err_west_x [site_x [expr {$err_middle_x - $back_gap - $err_width}]]
place_at $err(0) $err_west_x $core_y0 R0
place_at $err(1) $err_middle_x $core_y0 MY
place_at $err(2) $err_east_x $core_y0 R0
if {$core_y0 + $err_height > $line_low_y - 20.0} {
  error "dof: core too short for the dither lanes between the error lines and the line buffers"
}
