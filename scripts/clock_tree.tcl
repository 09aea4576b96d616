# Clock insertion, skew and slew at one corner

proc fail {message} {
  puts "clock_tree: FAIL, $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

set corner [setting CLOCK_TREE_CORNER]
set mode [setting CLOCK_TREE_MODE func]
set max_insertion [setting CLOCK_TREE_MAX_INSERTION 350]
set max_skew [setting CLOCK_TREE_MAX_SKEW 80]
set show [setting CLOCK_TREE_SHOW 10]
set def_file [need_file [setting CLOCK_TREE_DEF]]
set sdc_file [need_file [setting CLOCK_TREE_SDC]]
set spef [setting CLOCK_TREE_SPEF none]
if {$spef ne "none"} {
  need_file $spef
} else {
  set rc [need_file [setting CLOCK_TREE_RC]]
}
puts "clock_tree: mode $mode, corner $corner"

# Read the layout and the corner's libraries
foreach lef [setting CLOCK_TREE_LEFS] {
  puts "clock_tree: LEF $lef"
  read_lef [need_file $lef]
}
foreach lib [setting CLOCK_TREE_LIBS] {
  puts "clock_tree: Liberty $lib"
  read_liberty [need_file $lib]
}
puts "clock_tree: DEF $def_file"
if {[catch {read_def $def_file} message]} {
  fail "read_def: $message"
}

# Read the mode's constraints as they stand once the tree is built
set ::clock_tree_built 1
puts "clock_tree: SDC $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  fail "read_sdc: $message"
}
if {[llength [all_clocks]] == 0} {
  fail "the SDC defines no clock"
}
set_propagated_clock [all_clocks]

# Free scan_en outside the functional mode. The timer passes no rising edge through a clock gate whose test
# enable is held at 1, and the tree's delays and slews do not depend on it.
if {$mode ne "func" && [llength [get_ports -quiet scan_en]] > 0} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_tree: case analysis on scan_en removed for the clock tree"
}

# Take the extracted parasitics of the corner, or estimate them from placement
if {$spef ne "none"} {
  puts "clock_tree: SPEF $spef"
  if {[catch {read_spef $spef} message]} {
    fail "read_spef: $message"
  }
  report_parasitic_annotation
  set wires "extracted"
} else {
  puts "clock_tree: no SPEF, wires estimated from placement with $rc"
  source $rc
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# Collect the register and macro clock pins
set sinks [all_registers -clock_pins]
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend sinks $pin
        incr macro_pins
      }
    }
  }
}
set sinks [lsort -unique $sinks]
puts "clock_tree: [llength $sinks] clock pins, $macro_pins of them on macros; wires $wires"
if {[llength $sinks] == 0} {
  fail "no register or macro clock pin"
}

# Read the late rising arrival at every sink, by clock
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no arrival at $name ($arrival)"
  }
  foreach clock $clocks {
    lappend arrivals([get_name $clock]) [list $arrival $name]
  }
}

# Judge insertion and skew for each clock
set failures 0
set judged [expr {$mode eq "func"}]
puts [format "%-10s %7s %10s %10s %10s %8s" clock pins "min (ps)" "max (ps)" "skew (ps)" verdict]
foreach clock [lsort [array names arrivals]] {
  set sorted [lsort -real -index 0 $arrivals($clock)]
  set early [lindex $sorted 0 0]
  set late [lindex $sorted end 0]
  set skew [expr {$late - $early}]
  set verdict "report"
  if {$judged} {
    set verdict "PASS"
    if {$late > $max_insertion || $skew > $max_skew} {
      set verdict "FAIL"
      incr failures
    }
  }
  puts [format "%-10s %7d %10.1f %10.1f %10.1f %8s" $clock [llength $sorted] $early $late $skew $verdict]
  puts "  latest pins of $clock:"
  foreach entry [lrange [lreverse $sorted] 0 [expr {$show - 1}]] {
    puts [format "    %8.1f  %s" {*}$entry]
  }
  puts "  earliest pins of $clock:"
  foreach entry [lrange $sorted 0 [expr {$show - 1}]] {
    puts [format "    %8.1f  %s" {*}$entry]
  }
}
if {[llength $unclocked] > 0} {
  puts "clock_tree: [llength $unclocked] clock pins reached by no clock, for example [lrange $unclocked 0 4]"
  if {$judged} {
    incr failures
  }
}

# Compare the functional mode's mean core_clk arrival with the base grade's at this corner
if {$judged} {

  # Measure the mean with sign-off's mean_clock_arrival, which the SDC sources, so that the figure is the one its
  # port budgets count from. It takes the flop and latch clock pins at their active edge, midway between early and
  # late arrival, and leaves out the SRAM macros and the clock gates.
  if {[info commands mean_clock_arrival] eq "" || [info commands ::clock_arrival::measure] eq ""} {
    fail "the SDC brings in no mean_clock_arrival, so the mean core_clk arrival cannot be measured"
  }
  if {[catch {
    set mean_pins [dict size [lindex [::clock_arrival::measure core_clk] 1]]
    set mean [mean_clock_arrival core_clk]
  } message]} {
    fail "mean core_clk arrival: $message"
  }
  if {$mean_pins == 0} {
    fail "mean core_clk arrival: no register clock pin measured"
  }
  set core_period [get_property [get_clocks core_clk] period]
  puts [format "clock_tree: core_clk period %.1f ps, mean arrival %.1f ps at %d flop and latch clock pins" \
    $core_period $mean $mean_pins]

  # Read the base grade's period and mean at this corner from its record. A layout whose SoC balances its own
  # clock to it has no reference (none), and its mean is only reported.
  set reference_file [setting CLOCK_TREE_REFERENCE \
    [file normalize [file join [file dirname [info script]] .. runs clock_arrival_base.tsv]]]
  set max_shift [setting CLOCK_TREE_MAX_MEAN_SHIFT 20]
  set reference ""
  if {$reference_file eq "none"} {
    puts [format "clock_tree: mean arrival not compared, no mean-arrival target applies to this layout, whose %.1f ps at %s is the reference for its SoC" \
      $mean $corner]
  } else {
    set stream [open [need_file $reference_file]]
    foreach line [split [read $stream] "\n"] {
      set words [split $line "\t"]
      if {[string match "#*" $line] || [lindex $words 0] ne $corner} {
        continue
      }
      if {[llength $words] < 3 || ![string is double -strict [lindex $words 1]] ||
          ![string is double -strict [lindex $words 2]]} {
        fail "$reference_file: line not understood: $line"
      }
      set reference [lrange $words 1 2]
    }
    close $stream
    if {$reference eq ""} {
      fail "$reference_file has no mean arrival at $corner"
    }
    lassign $reference reference_period reference_mean
    set shift [expr {$mean - $reference_mean}]

    # A layout at the record's own period is the base grade, the reference itself, so it is not compared
    if {$spef eq "none"} {
      puts [format "clock_tree: mean arrival not compared, the wires are estimated and the base grade's %.1f ps is extracted" \
        $reference_mean]
    } elseif {abs($core_period - $reference_period) < 0.5} {
      puts [format "clock_tree: mean arrival not compared, this is the base grade (%.1f ps), whose record holds %.1f ps (%+.1f ps)" \
        $core_period $reference_mean $shift]
    } else {
      set verdict [expr {abs($shift) <= $max_shift ? "PASS" : "FAIL"}]
      puts [format "clock_tree: mean arrival %.1f ps against %.1f ps of the base grade at %s, %+.1f ps, limit %s ps, %s" \
        $mean $reference_mean $corner $shift $max_shift $verdict]
      if {$verdict eq "FAIL"} {
        incr failures
      }
    }
  }
}

# Walk each clock network from its source and check the slew where the SDC limits it
set limit ""
foreach line [split [read [open $sdc_file]] "\n"] {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    continue
  }
  set value ""
  foreach word [regsub -all {\[[^]]*\]} $line ""] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    fail "set_max_transition -clock_path without a plain value: $line"
  }
  if {$limit eq "" || $value < $limit} {
    set limit $value
  }
}
if {$limit eq ""} {
  puts "clock_tree: the SDC sets no set_max_transition -clock_path, clock slew not judged"
} else {
  set visited [dict create]
  set pending {}
  set slews {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      lappend slews [list [get_property $source slew_max] $name]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
        lappend pending $load
      }
    }
  }
  for {set next 0} {$next < [llength $pending]} {incr next} {
    set pin [lindex $pending $next]
    set name [get_full_name $pin]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    lappend slews [list [get_property $pin slew_max] $name]

    # Follow a driver to its loads, and a load through a buffer, inverter or clock gate
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        lappend pending $load
      }
    } else {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB|CKINV|INV|ICG)} [get_property $cell ref_name]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pending $output
        }
      }
    }
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
  puts [format "clock_tree: clock slew at %d pins, worst %.1f ps, limit %s ps, %d over, %s" \
    [llength $slews] [lindex $slews 0 0] $limit $over $verdict]
  foreach entry [lrange $slews 0 [expr {$show - 1}]] {
    puts [format "    %8.1f  %s" {*}$entry]
  }
  if {$over > 0} {
    incr failures
  }
}

if {$failures > 0} {
  puts "clock_tree: FAIL at $corner in $mode mode"
  exit 1
}
puts "clock_tree: PASS at $corner in $mode mode"
exit 0
