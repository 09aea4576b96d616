# Timing of a layout at one corner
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
