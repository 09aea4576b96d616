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

# Write the pins that miss setup or hold in either mode at either corner, with their worst slack in ps, and
# those over a slew or load limit
proc dof_eco_violations {path} {
  set worst [dict create]
  foreach mode {func shift} {
    dof_eco_mode $mode
    foreach kind {max min} {
      foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay $kind -scenes $corner -slack_max 0 \
                       -group_path_count 1000 -endpoint_path_count 1] {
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
  set out [open $path w]
  dict for {key slack} $worst {
    lassign $key kind pin
    puts $out [format "%s\t%s\t%.1f" [expr {$kind eq "max" ? "setup" : "hold"}] $pin $slack]
  }

  # Slew and load over the limits of Liberty and the SDC, with the net and driver of each pin
  set block [ord::get_db_block]
  set electrical 0
  foreach kind {max_slew max_capacitance} {
    set report $::env(OBJECTS_DIR)/metal_eco_$kind.rpt
    report_check_types -$kind -violators -max_count 100000 -no_line_splits -digits 6 > $report
    set source [open $report]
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
          set net [$net_object getName]
          set source_term [dof_driver_of $net_object]
          if {$source_term != "" && ![string match *BTerm* $source_term]} {
            set driver [[$source_term getInst] getName]
          }
        }
      }
      puts $out [format "%s\t%s\t%s\t%s\t%s" [expr {$kind eq "max_slew" ? "slew" : "load"}] $pin $slack $net \
        $driver]
      incr electrical
    }
    close $source
  }
  close $out
  puts "dof: [dict size $worst] pins miss setup or hold, $electrical pins go over slew or load limits"
}
