# Worst setup path by group, and leakage by flavour

source $::env(DOF_FLOW)/timing.tcl
source $::env(DOF_FLOW)/util.tcl

proc pins_of {cells pin_names} {
  set found {}
  foreach cell $cells {
    foreach name $pin_names {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        lappend found $pin
      }
    }
  }
  return $found
}

set registers [all_registers -cells]
proc register_data_pins {patterns} {
  set cells {}
  foreach cell $::registers {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $cell
        break
      }
    }
  }
  pins_of $cells {D SI}
}

# Group endpoints by the unit that captures them
set macros [get_cells -quiet -hierarchical * -filter "ref_name =~ fakeram*"]
set groups [list \
  "dither error carry" to [register_data_pins u_dither.*] \
  "vertical filter" to [register_data_pins u_upsample.*] \
  "packing crossbar" to [register_data_pins u_pack.*] \
  "fetch unpack" to [register_data_pins u_fetch.*] \
  "line and tile buffers" to [register_data_pins {u_line_buf.* u_tile_buf.*}] \
  "skew and raster" to [register_data_pins {u_skew.* u_raster.*}] \
  "AXI write" to [register_data_pins u_axi_wr.*] \
  "control" to [register_data_pins {u_frame_ctrl.* u_cfg_sync.* u_regs.* u_rst_*}] \
  "SRAM inputs" to [get_pins -quiet -of_objects $macros -filter "direction == input"] \
  "SRAM outputs" from [get_pins -quiet -of_objects $macros -filter "direction == output"] \
  "input ports" from [all_inputs -no_clocks] \
  "output ports" to [all_outputs]]

puts [format "%-22s %9s  %-48s %s" group "slack" endpoint startpoint]
foreach {name direction pins} $groups {
  if {![llength $pins]} {
    puts [format "%-22s %9s" $name "no pins"]
    continue
  }
  set paths [find_timing_paths -path_delay max -$direction $pins -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts [format "%-22s %9s" $name "unconstrained"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "%-22s %9.1f  %-48s %s" $name $slack [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

# Leakage at this corner by flavour
set scene [lindex [sta::scenes] 0]
set leakage [dict create]
set count [dict create]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set tag [dof_vt_tag $master]
  if {$tag eq ""} {
    set tag other
  }
  set power [sta::instance_power $cell $scene]
  dict incr count $tag
  if {![dict exists $leakage $tag]} {
    dict set leakage $tag 0.0
  }
  dict set leakage $tag [expr {[dict get $leakage $tag] + [lindex $power 2]}]
}
set total 0.0
foreach tag [concat $::dof_vt_order other] {
  if {![dict exists $count $tag]} continue
  set watts [dict get $leakage $tag]
  if {$tag ne "other"} {
    set total [expr {$total + $watts}]
  }
  set name [expr {$tag eq "other" ? "macros" : [dof_vt_flavour $tag]}]
  puts [format "leakage %-6s %6d cells %8.4f mW" $name [dict get $count $tag] [expr {$watts * 1e3}]]
}
puts [format "leakage of standard cells %.4f mW" [expr {$total * 1e3}]]
