# Synthesis of dof

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set_thread_count 4

# Read the slow corner of every flavour, then the macros
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}

# Read the layout views for the wire estimate
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag $::env(DOF_VT_TAGS) {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# Bar the cells that the platform bars, and every flop without a scan twin. Flops, latches and clock gates come
# from LVT alone. Scan flops are swapped in by the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG* DFF*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_L

# Leave RVT to the layout, which gives it to the cells that have setup slack to spare
if {![info exists ::env(DOF_SYNTH_RVT)] || !$::env(DOF_SYNTH_RVT)} {
  set_dont_use *_ASAP7_75t_R
}

# Keep every register of the RTL, so that the netlist pairs with it register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

# Keep the units as groups of cells, for counts by unit. The wrappers and synchronizers are flattened, so
# the constraints name their cells alike before and after synthesis.
set_keep_hierarchy -all -min_size 100 -across

read_rtl -top dof {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the tie cell of each revision bit, which a metal change re-ties
set_dont_touch [get_cells -hier *g_revision*u_tie]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist -flat -paths $out_dir/mapped.v
report_results > $out_dir/results.txt
puts "worst slack by ideal clocks and unbuffered wires: [format %.1f [worst_slack]] ps"
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv

# Drive the test pin of every inferred clock gate from scan_en, which the synthesized gates tie low
set mapped [open $out_dir/mapped.v]
set netlist [open $out_dir/dof.v w]
set cell ""
set rewired 0
while {[gets $mapped line] >= 0} {
  regexp {^\s+(\S+)\s+\S+\s+\($} $line -> cell
  if {[string match ICG* $cell] && [regsub {\.SE\([^)]*\)} $line {.SE(scan_en)} line]} {
    incr rewired
  }
  puts $netlist $line
}
close $mapped
close $netlist
puts "clock gate test pins on scan_en: $rewired"

# Count cells by unit and by flavour
set units [dict create]
set flavours [dict create macro 0]
foreach vt $::env(DOF_VT) {
  dict set flavours $vt 0
}
set netlist [open $out_dir/dof.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_([A-Z]+)|fakeram\S*)\s+(\S+)} $line -> cell flavour instance]} continue
  set instance [string trimleft $instance \\]
  set unit [lindex [split $instance .] 0]
  if {$unit eq $instance} { set unit top }
  dict incr units $unit
  dict incr flavours [expr {$flavour eq "" ? "macro" : "${flavour}VT"}]
}
close $netlist
set counts [open $out_dir/unit_cells.tsv w]
puts $counts "unit\tcells"
set total 0
foreach unit [lsort [dict keys $units]] {
  puts $counts "$unit\t[dict get $units $unit]"
  incr total [dict get $units $unit]
}
puts $counts "total\t$total"
dict for {flavour count} $flavours {
  puts $counts "$flavour\t$count"
}
close $counts
set share [expr {100.0 * [dict get $flavours SLVT] / $total}]
puts "cells by unit in $out_dir/unit_cells.tsv: $total cells, SLVT [format %.1f $share]%"
