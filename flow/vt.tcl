# Threshold voltage of the standard cells by setup slack
#
# The kit's flavours of a cell (R, L and SL in its name) share footprint, pins and metal, and differ only in their
# implant layers, so a swap between them needs no new placement or routing. RVT leaks about a sixth of LVT and LVT
# about a sixth of SLVT, and each faster flavour is some 20 to 30% quicker. The cells that carry data go to RVT,
# and the cells on the paths that end under the setup margin are then raised, a flavour at a time, until every
# path meets it. Clock tree cells keep the flavour that the clock tree stage gave them.

# Give an instance the flavour tag; return 1 when its master changed
proc dof_vt_set {inst tag} {
  set name [[$inst getMaster] getName]
  if {[dof_vt_tag $name] eq $tag} {
    return 0
  }
  $inst swapMaster [dof_find_master [dof_vt_twin $name $tag]]
  return 1
}

# True for the cells whose flavour follows slack: kit cells that are not clock gates, drive no clock net, and are
# not held by dont-touch (the scan enable tree) or by name (spare cells and revision ties)
proc dof_vt_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [dof_is_held $inst]} {
    return 0
  }
  set name [$master getName]
  if {[dof_vt_tag $name] eq "" || [regexp {^(FILLER|TAPCELL|DECAP|ICG)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] == "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}

proc dof_vt_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dof_vt_candidate $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# Count the candidates by flavour, for the log
proc dof_vt_report {label} {
  set counts [dict create]
  foreach tag $::dof_vt_order {
    dict set counts $tag 0
  }
  foreach inst [dof_vt_candidates] {
    dict incr counts [dof_vt_tag [[$inst getMaster] getName]]
  }
  set parts {}
  dict for {tag count} $counts {
    lappend parts "[dof_vt_flavour $tag] $count"
  }
  puts "dof: flavours $label: [join $parts {, }]"
}

# Raise the flavour of cells on the paths whose setup slack is under the margin. Each round takes the worst path
# to every such endpoint, and on it raises the slowest-flavoured cells with the largest delays until their
# expected gain (a quarter of their delay) covers the path's shortfall; a cell is raised once a round. Returns the
# number of endpoints still under the margin. A master swap drops the parasitics of the cell's nets, so the script
# annotate reads or estimates them again after every round.
proc dof_vt_raise {margin annotate {rounds 40}} {
  set order $::dof_vt_order
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "dof: every path meets the setup margin of $margin ps after [expr {$round - 1}] rounds"
      return 0
    }
    set raised [dict create]
    foreach path $paths {
      set shortfall [expr {$margin - [get_property $path slack]}]
      # Cells of the path with the delay from their input pin to their output pin
      set cells [dict create]
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set term [sta::sta_to_db_pin $pin]
        set inst [expr {[string match *dbITerm $term] ? [$term getInst] : "NULL"}]
        if {$inst ne "NULL" && $previous ne "" && [lindex $previous 0] eq $inst} {
          set delay [expr {$arrival - [lindex $previous 1]}]
          if {[dof_vt_candidate $inst]} {
            dict set cells $inst $delay
          }
        }
        set previous [list $inst $arrival]
      }
      # The endpoint's flop: its setup time grows with a slower flavour too
      if {$inst ne "NULL" && ![dict exists $cells $inst] && [dof_vt_candidate $inst]} {
        dict set cells $inst 20.0
      }
      # Raise the slowest flavour present first, largest delay first
      foreach tag [lrange $order 0 end-1] {
        set next [lindex $order [expr {[lsearch $order $tag] + 1}]]
        set list {}
        dict for {inst delay} $cells {
          if {[dof_vt_tag [[$inst getMaster] getName]] eq $tag} {
            lappend list [list $inst $delay]
          }
        }
        foreach entry [lsort -real -decreasing -index 1 $list] {
          if {$shortfall <= 0} {
            break
          }
          lassign $entry inst delay
          if {![dict exists $raised $inst]} {
            dict set raised $inst $next
          }
          set shortfall [expr {$shortfall - 0.25 * $delay}]
        }
        if {$shortfall <= 0} {
          break
        }
      }
    }
    set changed 0
    dict for {inst tag} $raised {
      incr changed [dof_vt_set $inst $tag]
    }
    uplevel #0 $annotate
    puts [format "dof: round %d, %d endpoints under %.0f ps (worst %.1f ps), %d cells raised" $round [llength $paths] \
      $margin [get_property [lindex $paths 0] slack] $changed]
    if {$changed == 0} {
      return [llength $paths]
    }
  }
  return [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]]
}

# Put every candidate in the slowest flavour, then raise cells until every path meets the margin
proc dof_vt_assign {margin annotate} {
  dof_vt_report "before the assignment"
  set slowest [lindex $::dof_vt_order 0]
  set lowered 0
  foreach inst [dof_vt_candidates] {
    incr lowered [dof_vt_set $inst $slowest]
  }
  puts "dof: $lowered cells moved to [dof_vt_flavour $slowest]"
  uplevel #0 $annotate
  set left [dof_vt_raise $margin $annotate]
  dof_vt_report "after the assignment"
  return $left
}

# True when a net carries a functional input port's signal, through logic only. Cells on the way are added to the
# dictionary under cell:NAME, and each net's answer under its name.
proc dof_reaches_input {net reaches_name depth} {
  upvar $reaches_name reaches
  set name [$net getName]
  if {[dict exists $reaches $name]} {
    return [dict get $reaches $name]
  }
  dict set reaches $name 0
  set found 0
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && ![string match scan_* $port] && $port ni $::dof_clock_port_names} {
      set found 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || $depth > 64} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
          [dof_reaches_input [$input getNet] reaches [expr {$depth + 1}]]} {
        set found 1
        dict set reaches cell:[$inst getName] $inst
      }
    }
  }
  dict set reaches $name $found
  return $found
}

# Give the fastest flavour to every candidate cell on a path from an input port to an output port. The router
# times such a path against one register's clock at the input and another's at the output, so the assignment by
# slack misjudges it. The clock and scan ports are left out.
proc dof_vt_port_paths {} {
  set fastest [lindex $::dof_vt_order end]
  set ::dof_clock_port_names {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend ::dof_clock_port_names [get_full_name $port]
    }
  }
  set reaches [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dof_reaches_input [$bterm getNet] reaches 0
    }
  }
  set count 0
  set raised 0
  dict for {key inst} $reaches {
    if {[string match cell:* $key] && [dof_vt_candidate $inst]} {
      incr count
      incr raised [dof_vt_set $inst $fastest]
    }
  }
  puts "dof: $count cells on paths from input to output ports, $raised of them raised to [dof_vt_flavour $fastest]"
}
