# Hand-off SDC check at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
proc step {text} { puts "handoff: check $::mode $::corner: $text"; flush stdout }

# Read the corner's Liberty, the netlist and its parasitics
source [file join [file dirname [info script]] handoff_read.tcl]

# Every warning while the SDC is read is kept: an object search that finds nothing warns and goes on
set ::warnings {}
rename ::sta::sta_warn ::sta::handoff_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::handoff_sta_warn $id $message
}
set ::errors {}
set ::dof_corner $corner
if {[catch { read_sdc $::env(HANDOFF_SDC) } message]} { lappend ::errors $message }
rename ::sta::sta_warn {}
rename ::sta::handoff_sta_warn ::sta::sta_warn

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set unmatched [lmap warning $::warnings { if {![regexp {not found|matched no|no objects} $warning]} continue; set warning }]
foreach warning $unmatched { step "UNMATCHED $warning" }
foreach error $::errors { step "SDC ERROR $error" }

# Parasitics of every net that has a load: drivers without one (unread inputs, unused macro outputs, spare tie
# cells) have no wire to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq ""} { incr unloaded; continue }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { incr unannotated; step "UNANNOTATED net [get_full_name $net] of $name" } else { incr unloaded }
}
step "parasitics: $unannotated loaded nets unannotated ($unloaded drivers without a load)"

# Unconstrained endpoints, and the rest of check_setup
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
sta::redirect_string_begin
check_setup -verbose
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $unconstrained_text -> unconstrained
if {$unconstrained == 0 && [string trim $unconstrained_text] ne ""} { set unconstrained -1 }
step "unconstrained endpoints: $unconstrained"
if {[string trim $unconstrained_text] ne ""} { puts [string range $unconstrained_text 0 4000] }
if {[string trim $setup_text] ne ""} { step "check_setup:"; puts [string range $setup_text 0 4000] }

set setup [worst_slack -max]
set hold [worst_slack -min]
set endpoints [sta::endpoint_count]
step [format "worst setup slack %.4f, worst hold slack %.4f (ps), %d endpoints" $setup $hold $endpoints]
report_checks -path_delay max -format full_clock_expanded -digits 3 > [file rootname $::env(HANDOFF_OUT)].setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > [file rootname $::env(HANDOFF_OUT)].hold.rpt

set out [open $::env(HANDOFF_OUT) w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "setup_ps [format %.4f $setup]"
puts $out "hold_ps [format %.4f $hold]"
puts $out "unmatched [llength $unmatched]"
puts $out "sdc_errors [llength $::errors]"
puts $out "unconstrained $unconstrained"
puts $out "check_setup_lines [llength [lmap line [split [string trim $setup_text] \n] { if {[string trim $line] eq ""} continue; set line }]]"
puts $out "unannotated $unannotated"
puts $out "endpoints $endpoints"
close $out
