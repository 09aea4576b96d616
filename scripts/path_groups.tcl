# Worst setup path by group, and leakage by flavour

source $::env(DOF_FLOW)/util.tcl

# Views of one corner and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner [expr {[info exists ::env(DOF_CORNER)] ? $::env(DOF_CORNER) : "SS"}]
set tree [expr {[info exists ::env(DOF_TREE)] && $::env(DOF_TREE)}]
foreach vt $::env(DOF_VT) {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $::env(DOF_VT_TAGS) {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DOF_DEF)
set ::env(PLATFORM_DIR) $platform
source $::env(DOF_FLOW)/set_rc.tcl

# Parasitics first, then the constraints, whose port budgets count from the mean clock arrival measured on them.
# Wires estimated from placement are estimated again once the constraints name the clocks, so that the clock
# nets take the clock layer's resistance and capacitance.
set extracted [expr {[info exists ::env(DOF_SPEF)] && $::env(DOF_SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(DOF_SPEF)
} else {
  estimate_parasitics -placement
}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(DOF_SDC)
if {$tree} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
if {!$extracted} {
  estimate_parasitics -placement
}

puts "dof: corner $corner, parasitics [expr {$extracted ? $::env(DOF_SPEF) : "estimated from placement"}]"
if {$tree} {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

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
