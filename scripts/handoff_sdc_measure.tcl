# Reference arrivals of a mode at one corner

proc step {text} { puts "handoff: $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER): $text"; flush stdout }

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# The committed SDC, as sign-off reads it
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_ROOT)
foreach sdc $::env(HANDOFF_SDC) { uplevel #0 [list source $sdc] }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation

# The reference pins, as the timer holds them
set written [file join [file dirname $::env(HANDOFF_OUT)] [file rootname [file tail $::env(HANDOFF_OUT)]].effective.sdc]
write_sdc -no_timestamp -digits 6 $written
set references {}
set in [open $written]
while {[gets $in line] >= 0} {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
  if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} { error "no clock in: $line" }
  if {[regexp -- {-clock_fall} $line]} { error "a budget from the clock's falling edge is not handled: $line" }
  dict set references $clock [string trim $pin] 1
}
close $in

# Early and late arrival of the clock's rising edge at a pin, in the SDC's time unit
worst_slack -max
proc rise_arrivals {pin_name clock_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock_name] time rise]
  set found {}
  foreach side {min max} {
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ \S+ \^(?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      if {$clock ne $clock_name} continue
      set time [expr {[$path arrival] - $edge_time}]
      if {![dict exists $found $side]} { dict set found $side $time
      } else { dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time] }
    }
    $iterator finish
  }
  if {[dict size $found] != 2} { error "no propagated rise of $clock_name at $pin_name" }
  list [sta::time_sta_ui [dict get $found min]] [sta::time_sta_ui [dict get $found max]]
}

set result [dict create mode $::env(HANDOFF_MODE) corner $::env(HANDOFF_CORNER) \
  layout [list [file tail $::env(HANDOFF_DEF)] [file tail $::env(HANDOFF_SPEF)]] clocks {}]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} { error "$clock has budgets against several reference pins: [dict keys $pins]" }
  set pin [lindex [dict keys $pins] 0]
  lassign [rise_arrivals $pin $clock] early late
  dict set result clocks $clock [dict create pin $pin early [format %.3f $early] late [format %.3f $late]]
  step "$clock counts from $pin: early [format %.3f $early], late [format %.3f $late]"
}
set out [open $::env(HANDOFF_OUT) w]
puts $out $result
close $out
