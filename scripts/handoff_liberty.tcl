# Hand-off Liberty at one corner

# Only this corner is loaded, because with both the fast model took the slow clock-to-output. The SDC has no
# set_driving_cell, which the model writer would count into every arc.

proc step {text} { puts "handoff: liberty $::env(HANDOFF_CORNER): $text"; flush stdout }

# Read the corner's Liberty, the netlist and its parasitics
source [file join [file dirname [info script]] handoff_read.tcl]

# The hand-off SDC without its driving cells
set in [open $::env(HANDOFF_SDC)]
set text [read $in]
close $in
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} { incr dropped; continue }
  lappend kept $line
}
if {!$dropped} { step "note: the SDC has no set_driving_cell" }
set sdc [file rootname $::env(HANDOFF_OUT)].sdc
set out [open $sdc w]
puts -nonewline $out [join $kept \n]
close $out
set ::dof_corner $::env(HANDOFF_CORNER)
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
step "read [file tail $::env(HANDOFF_SDC)] without $dropped set_driving_cell"

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_TOP) $::env(HANDOFF_OUT)
step "wrote $::env(HANDOFF_OUT)"
