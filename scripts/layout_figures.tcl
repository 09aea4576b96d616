# Size and leakage of a layout

# Read the slow corner's views and the database
foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]

# Count standard cells by kind, leaving out fill, taps and macros
set cells 0
set area 0.0
set hold 0
set flops 0
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $units / $units}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
}
puts [format "figures: standard cells %d, of them flops %d and hold buffers %d" $cells $flops $hold]
puts [format "figures: standard-cell area %.1f um2" $area]

# Report power at the slow corner with default activity, for its leakage column
report_power -digits 6

# Sum the leakage of the standard cells by flavour
set flavours [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  dict lappend flavours $tag [$inst getName]
}
foreach tag [lsort [dict keys $flavours]] {
  set names [dict get $flavours $tag]
  sta::redirect_string_begin
  report_power -instances [get_cells $names] -digits 9
  set text [sta::redirect_string_end]
  set leakage 0.0
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
      set leakage [expr {$leakage + [lindex $line 2]}]
    }
  }
  puts [format "figures: leakage of %s cells %d, %.3f mW" ${tag}VT [llength $names] [expr {$leakage * 1e3}]]
}

# Measure the scan chains by the distance between consecutive cells
if {[info exists ::env(FIGURES_CHAINS)] && $::env(FIGURES_CHAINS) ne ""} {
  source [file dirname [info script]]/../flow/util.tcl
  set chains [dof_read_chains $::env(FIGURES_CHAINS)]
  puts [format "figures: scan chains %.0f um by cell distance" [dof_scan_length $chains]]
}
