# Hand-off SDC of one mode

# A budget given against a reference pin counts from that pin's clock arrival, the late one for -max and
# the early one for -min. The plain SDC adds those arrivals to input budgets and subtracts them from output
# budgets, against the ideal clock edge.

lassign $argv out sdc
set measured [lrange $argv 2 end]
if {$out eq "" || $sdc eq "" || ![llength $measured]} { error "usage: handoff_sdc.tcl OUT SDC MEASURED..." }

# Resolved arrivals: clock -> corner -> {pin early late}
set corners {}
set arrivals {}
set layouts {}
set mode ""
foreach file $measured {
  set in [open $file]
  set facts [read $in]
  close $in
  if {$mode eq ""} { set mode [dict get $facts mode] }
  if {[dict get $facts mode] ne $mode} { error "$file is of mode [dict get $facts mode], not $mode" }
  set corner [dict get $facts corner]
  lappend corners $corner
  dict set layouts $corner [dict get $facts layout]
  dict for {clock values} [dict get $facts clocks] { dict set arrivals $clock $corner $values }
}
dict for {clock by_corner} $arrivals {
  if {[dict size $by_corner] != [llength $corners]} { error "$clock is resolved at [dict keys $by_corner] only" }
}

# Split text into Tcl words without evaluating it
proc words {text} {
  set result {}
  set word ""
  foreach piece [split [string trim $text] " \t"] {
    if {$word eq "" && $piece eq ""} continue
    set word [expr {$word eq "" ? $piece : "$word $piece"}]
    if {[info complete $word] && [regexp -all {\[} $word] == [regexp -all {\]} $word]} {
      lappend result $word
      set word ""
    }
  }
  if {$word ne ""} { error "cannot split: $text" }
  return $result
}

proc number {value} {
  set text [format %.3f $value]
  if {$text eq "-0.000"} { set text 0.000 }
  return $text
}

# One resolved value: a literal where every corner agrees, else a choice by dof_corner
proc resolved {values} {
  set distinct [lsort -unique [dict values $values]]
  if {[llength $distinct] == 1} { return [lindex $distinct 0] }
  return "\[dict get {$values} \$::dof_corner\]"
}

# The lines of a delay command against a helper variable, with the budget resolved
proc delay_lines {command clock rest} {
  global corners arrivals
  set sides {}
  set others {}
  set positional {}
  set words [words $rest]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -exact -- $word {
      -max - -min { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay { lappend others $word }
      -clock - -clock_fall - -reference_pin - -network_latency_included - -source_latency_included {
        error "$command: $word beside the helper's words is not handled: $rest"
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} { error "$command: unknown option $word in: $rest" }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    error "$command: expected a delay and the ports in: $rest"
  }
  lassign $positional budget ports
  if {![llength $sides]} { set sides {max min} }
  set lines {}
  foreach side $sides {
    set values {}
    foreach corner $corners {
      set offset 0.0
      if {[dict exists $arrivals $clock $corner]} {
        set offset [dict get $arrivals $clock $corner [expr {$side eq "max" ? "late" : "early"}]]
      }
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      dict set values $corner [number [expr {$budget + $sign * $offset}]]
    }
    lappend lines [join [concat $command -clock $clock -$side [list [resolved $values]] $others [list $ports]] " "]
  }
  return $lines
}

# Read the committed SDC as whole commands, comments and blank lines kept
set in [open $sdc]
set source_lines [split [read $in] \n]
close $in
if {[lindex $source_lines end] eq ""} { set source_lines [lrange $source_lines 0 end-1] }
set helper_vars {}
set body {}
set pending ""
set different 0
foreach line $source_lines {
  set pending [expr {$pending eq "" ? $line : "$pending\n$line"}]
  if {![info complete $pending]} continue
  set command $pending
  set pending ""
  set trimmed [string trim $command]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} { lappend body $command; continue }
  if {[regexp {^source\s+\S*/sdc\.tcl$} $trimmed]} {
    lappend body "# (the helper's at_mean_arrival is resolved into the numbers below)"
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> var clock]} {
    dict set helper_vars $var $clock
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $trimmed -> name var rest]} {
    if {![dict exists $helper_vars $var]} { error "\$$var is not set from at_mean_arrival: $trimmed" }
    foreach resolved_line [delay_lines $name [dict get $helper_vars $var] $rest] {
      if {[string match {*dof_corner*} $resolved_line]} { set different 1 }
      lappend body $resolved_line
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|clock_tree_built} $trimmed]} {
    error "the helper is used in a way this script does not resolve: $trimmed"
  }
  foreach var [dict keys $helper_vars] {
    if {[regexp "\\\$$var\\M" $trimmed]} { error "\$$var is used outside a delay command: $trimmed" }
  }

  # Write the grade's values that the build passes in the environment, such as the core period, as numbers
  foreach {match name} [regexp -all -inline {\$::env\((\w+)\)} $command] {
    if {![info exists ::env($name)]} { error "$name is not set in the environment: $trimmed" }
    set command [string map [list $match $::env($name)] $command]
  }
  lappend body $command
}
if {$pending ne ""} { error "$sdc ends inside a command" }
if {![dict size $helper_vars]} { error "$sdc takes no budget from at_mean_arrival" }

# Header: what was resolved, and how the corner is chosen
set default [lindex $corners 0]
set header {}
lappend header "# Concarneau-DOF hand-off constraints, $mode mode: [file tail $sdc] with its port budgets resolved on the final layout"
lappend header "# Written by 'make handoff'; stands alone (no helper, no file outside this one). Times in ps, loads in fF."
lappend header "#"
lappend header "# The committed SDC counts each port budget from the mean clock arrival at the block's registers, through a"
lappend header "# reference register that a helper picks on the layout at each corner. Here that arrival is resolved into"
lappend header "# plain numbers, against the clock's ideal edge at its port: a -max budget adds the late arrival of the rising"
lappend header "# edge at the reference register, a -min budget the early one, and an output delay subtracts them."
lappend header "#"
dict for {corner files} $layouts {
  lappend header "#   at $corner: [join $files { with }], in a timer session holding the $corner Liberty alone"
}
lappend header "#"
lappend header [format "#   %-9s %-6s %-48s %9s %9s" clock corner "reference register's clock pin" early late]
dict for {clock by_corner} $arrivals {
  dict for {corner values} $by_corner {
    lappend header [format "#   %-9s %-6s %-48s %9s %9s" $clock $corner [dict get $values pin] [dict get $values early] [dict get $values late]]
  }
}
lappend header "#"
if {$different} {
  lappend header "# The arrivals differ between the corners, so each resolved budget carries one number per corner and the"
  lappend header "# Tcl variable dof_corner picks one: [join $corners { or }]. Set it before reading this file for any corner but"
  lappend header "# $default, e.g. 'set dof_corner [lindex $corners end]; read_sdc [file tail $out]'; unset, it is $default. -max and -min take"
  lappend header "# the numbers of the same corner, as each corner is timed on its own."
  lappend header "if {!\[info exists ::dof_corner\]} { set ::dof_corner $default }"
  lappend header "if {\$::dof_corner ni {$corners}} { error \"dof_corner is \$::dof_corner: set it to one of $corners\" }"
} else {
  lappend header "# The resolved budgets are the same at [join $corners { and }]."
}
lappend header ""
set footer {}
lappend footer ""
lappend footer "# The block is routed: its clocks are propagated through the tree, which the resolved budgets count on"
lappend footer "set_propagated_clock \[all_clocks\]"

set file [open $out.new w]
puts $file [join [concat $header $body $footer] \n]
close $file
file rename -force $out.new $out
puts "handoff: wrote $out ($mode mode, corners $corners[expr {$different ? ", chosen by dof_corner" : ""}])"
