# Timing of a metal ECO at both corners in both modes

# Worst slack of late (max) or early (min) paths at one corner, in ps
proc dof_eco_worst {kind corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the constraints of a mode
proc dof_eco_mode {mode} {
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    read_sdc $::env(DOF_SDC)
  } else {
    dof_read_shift_sdc $::env(OBJECTS_DIR)/metal_eco_shift.sdc
  }
  set_propagated_clock [all_clocks]
}

# Read one extraction for both corners
proc dof_eco_parasitics {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Write the worst setup and hold slack of each mode and corner, one line each, then return to the functional mode
proc dof_eco_timing {label path} {
  set out [open $path a]
  foreach mode {func shift} {
    dof_eco_mode $mode
    foreach corner {slow fast} {
      set setup [dof_eco_worst max $corner]
      set hold [dof_eco_worst min $corner]
      puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $label $mode $corner $setup $hold]
      puts [format "dof: %s timing, %s mode at the %s corner: setup %.1f ps, hold %.1f ps" \
        $label $mode $corner $setup $hold]
    }
  }
  close $out
  dof_eco_mode func
}

# The worst path to every endpoint whose setup (max) or hold (min) slack at one corner is slack_max ps or less.
# find_timing_paths returns at most limit paths in each path group, so a group that fills its limit may have more
# endpoints than it returned: then the search is made again with a limit ten times larger, until no group fills it.
# With grow 0 a group that fills the limit stops the session instead, which the test of this list uses.
proc dof_eco_misses {mode kind corner slack_max limit grow} {
  set what "[expr {$kind eq "max" ? "setup" : "hold"}] in $mode mode at the $corner corner"
  while 1 {
    set ends [find_timing_paths -path_delay $kind -scenes $corner -slack_max $slack_max -group_path_count $limit \
                -endpoint_path_count 1]
    set counts [dict create]
    foreach end $ends {
      dict incr counts [$end path_group]
    }
    set full {}
    dict for {group count} $counts {
      if {$count >= $limit} {
        lappend full $group
      }
    }
    if {![llength $full]} {
      return $ends
    }
    if {!$grow} {
      error "dof: the list of pins that miss $what is cut at $limit paths in path group [join $full {, }]"
    }
    puts "dof: $limit paths of path group [join $full {, }] miss $what, as many as the search returns;\
      searching again for up to [expr {$limit * 10}]"
    set limit [expr {$limit * 10}]
  }
}

# Write the pins that a report of report_check_types lists over a slew (max_slew) or load (max_capacitance)
# limit to an open file, with the net and driver of each, and return how many. They must be as many as the timer
# counts, so that a report cut short or a line that the pattern misses stops the session.
proc dof_eco_limit_list {out kind report expected} {
  set block [ord::get_db_block]
  set source [open $report]
  set listed 0
  foreach line [split [read $source] \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+)\s+\(VIOLATED\)} $line -> pin slack]} {
      continue
    }
    set net ""
    set driver ""
    if {[regexp {^(.*)/([^/]+)$} $pin -> name terminal]} {
      set inst [$block findInst $name]
      if {$inst != "NULL" && [$inst findITerm $terminal] != "NULL"} {
        set net_object [[$inst findITerm $terminal] getNet]
        if {$net_object != "NULL"} {
          set net [$net_object getName]
          set source_term [dof_driver_of $net_object]
          if {$source_term != "" && ![string match *BTerm* $source_term]} {
            set driver [[$source_term getInst] getName]
          }
        }
      }
    }
    puts $out [format "%s\t%s\t%s\t%s\t%s" [expr {$kind eq "max_slew" ? "slew" : "load"}] $pin $slack $net $driver]
    incr listed
  }
  close $source
  if {$listed != $expected} {
    error "dof: the timer counts $expected $kind violations and its report $report lists $listed"
  }
  return $listed
}

# Write the pins over a slew or load limit of Liberty and the SDC to an open file, and return how many
proc dof_eco_limits {out} {
  set electrical 0
  foreach kind {max_slew max_capacitance} {
    set expected [expr {$kind eq "max_slew" ? [sta::max_slew_violation_count] : [sta::max_capacitance_violation_count]}]
    set report $::env(OBJECTS_DIR)/metal_eco_$kind.rpt
    report_check_types -$kind -violators -max_count [expr {max(100000, $expected + 1)}] -no_line_splits -digits 6 \
      > $report
    incr electrical [dof_eco_limit_list $out $kind $report $expected]
  }
  return $electrical
}

# Write the pins that miss setup or hold in either mode at either corner, with their worst slack in ps, and
# those over a slew or load limit. Every endpoint with a slack of slack_max ps or less is listed, however many.
proc dof_eco_violations {path {slack_max 0} {limit 1000} {grow 1} {hold_margin 0}} {
  set worst [dict create]
  foreach mode {func shift} {
    dof_eco_mode $mode
    foreach kind {max min} {
      foreach corner {slow fast} {
        set bound [expr {$kind eq "min" ? max($slack_max, $hold_margin) : $slack_max}]
        foreach end [dof_eco_misses $mode $kind $corner $bound $limit $grow] {
          set key [list $kind [get_full_name [$end pin]]]
          set slack [expr {[$end slack] * 1e12}]
          if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
          }
        }
      }
    }
  }
  dof_eco_mode func
  set out [open $path.tmp w]
  dict for {key slack} $worst {
    lassign $key kind pin
    puts $out [format "%s\t%s\t%.1f" [expr {$kind eq "max" ? "setup" : "hold"}] $pin $slack]
  }

  # Slew and load over the limits of Liberty and the SDC
  set electrical [dof_eco_limits $out]
  close $out
  file rename -force $path.tmp $path
  puts "dof: [dict size $worst] pins miss setup or hold, $electrical pins go over slew or load limits"
}

# Whether a register launches a path to an output port or captures one from an input port, other than a clock, in
# the mode loaded: its clock arrival then sets port budgets, which count from the mean arrival
proc dof_eco_port_register {register} {
  if {[llength [find_timing_paths -from [get_pins $register/CLK] -to [all_outputs] -path_delay max -scenes slow]]} {
    return 1
  }
  foreach terminal {D SI} {
    set pin [get_pins -quiet $register/$terminal]
    if {[llength $pin] && [llength [find_timing_paths -from [all_inputs -no_clocks] -to $pin -path_delay max \
                                       -scenes slow]]} {
      return 1
    }
  }
  return 0
}

# Write each register pin whose setup slack at the slow corner is under the margin in ps, with the worst setup slack
# of the paths that the register launches, the hold slack of the pin at the fast corner in either mode, the net of
# the register's clock pin, the hold of its scan input, its clock arrival at the slow corner and whether it is a
# port register in either mode, so that a later round can clock it later where its own paths, the cap on its arrival
# and the port budgets allow
proc dof_eco_late_clock_candidates {path margin} {
  dof_eco_mode func
  set rows {}
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $margin -group_path_count 1000 \
              -endpoint_path_count 1]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![regexp {^(.*)/D$} $name -> register] || ![llength [get_pins -quiet $register/CLK]]} {
      continue
    }
    set launch [find_timing_paths -from [get_pins $register/CLK] -path_delay max -scenes slow]
    set launch_slack [expr {[llength $launch] ? [[lindex $launch 0] slack] * 1e12 : 1e6}]
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    lappend rows [list $name [expr {[$end slack] * 1e12}] $launch_slack 1e6 \
      [get_full_name [get_nets -of_objects [get_pins $register/CLK]]] 1e6 $arrival [dof_eco_port_register $register]]
  }

  # Take the worse hold of D in both modes, and the hold of the scan input in shift mode
  foreach mode {func shift} {
    dof_eco_mode $mode
    set updated {}
    foreach row $rows {
      set hold [find_timing_paths -to [get_pins [lindex $row 0]] -path_delay min -scenes fast]
      if {[llength $hold]} {
        lset row 3 [expr {min([lindex $row 3], [[lindex $hold 0] slack] * 1e12)}]
      }
      if {$mode eq "shift" && ![lindex $row 7]} {
        lset row 7 [dof_eco_port_register [regsub {/D$} [lindex $row 0] ""]]
      }
      set scan_in [get_pins -quiet [regsub {/D$} [lindex $row 0] /SI]]
      if {$mode eq "shift" && [llength $scan_in]} {
        set hold [find_timing_paths -to $scan_in -path_delay min -scenes fast]
        if {[llength $hold]} {
          lset row 5 [expr {[[lindex $hold 0] slack] * 1e12}]
        }
      }
      lappend updated $row
    }
    set rows $updated
  }
  dof_eco_mode func
  set out [open $path.tmp w]
  foreach row $rows {
    puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%s\t%.1f\t%.1f\t%d" {*}$row]
  }
  close $out
  file rename -force $path.tmp $path
  puts "dof: [llength $rows] register pins under $margin ps of setup"
}

# Write for each pin under the hold margin at the fast corner the pin on its worst hold path nearest the end whose
# setup slack in func mode at the slow corner keeps the margin after a delay cell of the given cost, so that the
# delay goes on a branch that no tight setup path shares. The pin itself stands where no such branch exists.
proc dof_eco_hold_branches {path margin cost {hold_margin 0}} {
  set misses {}
  foreach mode {func shift} {
    dof_eco_mode $mode
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 1000 \
                   -endpoint_path_count 1] {
      # Take every short path to the pin, since a delay on one branch leaves the others
      set bound [expr {$hold_margin + 2}]
      foreach short [find_timing_paths -to [$end pin] -path_delay min -scenes fast -slack_max $bound \
                       -group_path_count 20 -endpoint_path_count 20] {
        set inputs {}
        foreach pin [lrange [[$short path] pins] 1 end] {
          set name [get_full_name $pin]
          if {[regexp {/QN?$} $name]} {
            break
          }
          if {[get_property $pin direction] eq "input" && ![regexp {/(CLK|GCLK|ENA|SE)$} $name]} {
            lappend inputs $name
          }
        }
        lappend misses [list $mode [get_full_name [$end pin]] [expr {[$short slack] * 1e12}] $inputs]
      }
    }
  }

  # Judge the branches by the setup of the functional mode
  dof_eco_mode func
  set out [open $path.tmp w]
  foreach miss $misses {
    lassign $miss mode target slack inputs
    set branch $target
    set best ""
    foreach name $inputs {
      set setup [find_timing_paths -through [get_pins $name] -path_delay max -scenes slow]
      if {![llength $setup]} {
        continue
      }
      set setup [expr {[[lindex $setup 0] slack] * 1e12}]
      if {$setup >= $margin + $cost} {
        set branch $name
        break
      }
      if {$best eq "" || $setup > $best} {
        set best $setup
        set fallback $name
      }
    }

    # Without a branch that keeps the whole margin, take the one with the most setup slack, ahead of the pin itself
    if {$branch eq $target && $best ne "" && $best >= $margin} {
      set branch $fallback
    }
    puts $out [format "%s\t%s\t%s\t%.1f" $mode $target $branch $slack]
  }
  close $out
  file rename -force $path.tmp $path
  puts "dof: [llength $misses] pins miss hold, each with the branch that takes its delay"
}
