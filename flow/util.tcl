# Layout procedures

proc dof_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dof_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Write the design as DEF for sign-off and the floorplan check
proc dof_write_stage {stage} {
  set folder $::env(DOF_BUILD)/def
  file mkdir $folder
  write_def $folder/$stage.def
  puts "dof: wrote $folder/$stage.def"
}

# Read the kit's flavour naming: the suffix before a flavour tag, the tags slowest first, and each tag's flavour
proc dof_read_flavours {path} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set ::dof_vt_suffix ""
  set ::dof_vt_order {}
  set ::dof_vt_flavours [dict create]
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {[lindex $fields 0] eq "suffix" && [llength $fields] == 2} {
      set ::dof_vt_suffix [lindex $fields 1]
    } elseif {[lindex $fields 0] eq "flavour" && [llength $fields] == 3} {
      lappend ::dof_vt_order [lindex $fields 2]
      dict set ::dof_vt_flavours [lindex $fields 2] [lindex $fields 1]
    } else {
      error "dof: line $number of $path not understood: $line"
    }
  }
  if {$::dof_vt_suffix eq "" || [llength $::dof_vt_order] == 0} {
    error "dof: $path gives no suffix or no flavour"
  }
  set ::dof_vt_pattern "[regsub -all {\W} $::dof_vt_suffix {\\&}]([join $::dof_vt_order |])\$"
}

dof_read_flavours [file join [file dirname [file normalize [info script]]] flavours.tsv]

# Flavour of a kit cell: its tag (empty for other cells), its name without the tag, and its twin of another flavour
proc dof_vt_tag {master_name} {
  if {[regexp $::dof_vt_pattern $master_name -> tag]} {
    return $tag
  }
  return ""
}

proc dof_vt_base {master_name} {
  set tag [dof_vt_tag $master_name]
  if {$tag eq ""} {
    return $master_name
  }
  return [string range $master_name 0 end-[string length $::dof_vt_suffix$tag]]
}

proc dof_vt_name {base tag} {
  return $base$::dof_vt_suffix$tag
}

proc dof_vt_twin {master_name tag} {
  return [dof_vt_name [dof_vt_base $master_name] $tag]
}

# Tag of a flavour given by name (RVT, LVT, SLVT), and the flavour of a tag
proc dof_vt_tag_of {flavour} {
  dict for {tag name} $::dof_vt_flavours {
    if {$name eq $flavour} {
      return $tag
    }
  }
  error "dof: no flavour $flavour in the kit's naming"
}

proc dof_vt_flavour {tag} {
  return [dict get $::dof_vt_flavours $tag]
}

# Return the scan twin of a flop master, or an empty string for other cells.
# DFFHQx4 has Q where its twin has QN, so its swap adds an inverter.
proc dof_scan_twin {master_name} {
  set tag [dof_vt_tag $master_name]
  if {$tag eq ""} {
    return ""
  }
  set base [dof_vt_base $master_name]
  if {[regexp {^DFFHQNx([123])$} $base -> drive]} {
    return [dof_vt_name SDFHx$drive $tag]
  }
  if {$base eq "DFFHQx4"} {
    return [dof_vt_name SDFHx4 $tag]
  }
  return ""
}

# Bar the slowest flavour from the repairs that come before the clock tree stage, whose flavour assignment gives
# it by slack. Those repairs time the design without wires and would take most cells to it.
proc dof_bar_early_rvt {} {
  if {$::env(DOF_VT_STAGE) eq "cts" && !$::env(DOF_VT_EARLY_RVT)} {
    set_dont_use [get_lib_cells [dof_vt_name * [dof_vt_tag_of RVT]]]
    puts "dof: RVT barred until the flavour assignment"
  }
}

proc dof_is_scan_flop {master_name} {
  return [expr {[dof_vt_tag $master_name] ne "" && [regexp {^SDF[HL]x[1-4]$} [dof_vt_base $master_name]]}]
}

proc dof_find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "dof: no cell $name in the libraries"
  }
  return $master
}

# Find the one macro whose instance name contains the given wrapper name
proc dof_find_macro {master_name wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] != $master_name} {
      continue
    }
    if {[regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "dof: expected one $master_name in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# Stop the flow on a macro that is unplaced, off grid, outside the core,
# overlapping, turned, or with its pins against an edge or another macro
proc dof_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set halo [dof_dbu $::env(DOF_MACRO_HALO)]
  set reach [dof_dbu 5.0]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }

    # Find the pin edge from the signal pins
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
        set pbox [$iterm getBBox]
        incr pin_x [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        incr pins
      }
    }
    set pin_x [expr {$pin_x / max($pins, 1)}]
    if {$pin_x < ($x0 + $x1) / 2} {
      set front [list [expr {$x0 - $reach}] $y0 $x0 $y1]
    } else {
      set front [list $x1 $y0 [expr {$x1 + $reach}] $y1]
    }
    lassign $front fx0 fy0 fx1 fy1
    if {$fx0 < [$core xMin] || $fx1 > [$core xMax]} {
      lappend faults "$name has its pins against the core edge"
    }
    foreach other $macros {
      if {$other == $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < $fy1 && [$obox yMax] > $fy0} {
        lappend faults "$name has its pins facing [$other getName]"
      }
      if {[$obox xMin] < $x1 + $halo && [$obox xMax] > $x0 - $halo \
          && [$obox yMin] < $y1 + $halo && [$obox yMax] > $y0 - $halo} {
        lappend faults "$name and [$other getName] overlap within the halo"
      }
    }
  }
  foreach fault $faults {
    puts "dof: macro fault: $fault"
  }
  if {[llength $faults]} {
    error "dof: [llength $faults] macro faults"
  }
  puts "dof: [llength $macros] macros legal"
}

# Stop the flow on a supply pin that is on no net, or a grid that fails its check.
# Cells off their rows fail the grid check, so pass 0 between global and detailed placement.
proc dof_check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        if {$loose < 10} {
          puts "dof: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        incr loose
      }
    }
  }
  if {$loose} {
    error "dof: $loose supply pins unconnected"
  }
  if {!$grid} {
    puts "dof: every supply pin connected"
    return
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "dof: every supply pin connected, grid checked"
}

# Read the shift mode constraints without their case analysis on scan_en, through a copy written to the given
# path. The timer passes no rising edge through a clock gate whose test enable is held at 1, so with the case
# analysis every gated register would be untimed.
proc dof_read_shift_sdc {path} {
  set source [open $::env(DOF_SHIFT_SDC)]
  set text [read $source]
  close $source
  regsub -all -line {^\s*set_case_analysis\s+1\s+\[get_ports scan_en\].*$} $text "" text
  set copy [open $path w]
  puts -nonewline $copy $text
  close $copy
  read_sdc $path
}

# Repair hold in shift mode, where one tester clock drives both trees and the chains and crossings pass between
# them, then return to the functional constraints. Only hold is repaired there, since the functional paths are
# idle.
proc dof_repair_shift_hold {args} {
  dof_read_shift_sdc $::env(OBJECTS_DIR)/dof_shift_free.sdc
  set_propagated_clock [all_clocks]
  puts "dof: shift mode, scan_en free"
  report_worst_slack -min -digits 1
  repair_timing -hold {*}$args
  report_worst_slack -min -digits 1
  read_sdc $::env(DOF_SDC)
  set_propagated_clock [all_clocks]
}

# Put a buffer of the given master in front of some loads: the buffer takes its input from a net, drives a new net
# that carries the loads (instance or port terminals), and stands at the given point until it is legalized.
# Returns the buffer.
proc dof_insert_buffer {master inst_name net_name source loads x y {clock 0}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  if {$clock} {
    $net setSigType CLOCK
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The driving terminal of a net: an input port, or an instance output. Empty when there is none.
proc dof_driver_of {net} {
  if {$net == "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock nets from a clock pin's net up to its port, through buffers, inverters and clock gates, leaf first.
# The last element is the port's name; the list is empty when the net reaches no port.
proc dof_clock_path {net} {
  set path {}
  for {set step 0} {$step < 64 && $net != "NULL"} {incr step} {
    lappend path $net
    set driver [dof_driver_of $net]
    if {$driver == ""} {
      return {}
    }
    if {[string match *BTerm* $driver]} {
      lappend path [$driver getName]
      return $path
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# The clock port that drives a clock net, or an empty string
proc dof_clock_root {net} {
  set path [dof_clock_path $net]
  if {[llength $path] == 0} {
    return ""
  }
  return [lindex $path end]
}

# The net on a scan flop's QN, made when the flop has none
proc dof_output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]__qn]
    $qn connect $net
  }
  return $net
}

# True for the first stage of a synchronizer: its data comes from a port or from a flop of another clock. The
# array ::dof_clock gives each scan flop's clock port.
proc dof_first_stage {flop} {
  if {[regexp {(^|[./\\])stage1(_reg)?(\\?\[[0-9]+\\?\])?(\$_\w+)?$} [$flop getName]]} {
    return 1
  }
  set source [dof_driver_of [[$flop findITerm D] getNet]]
  if {$source == ""} {
    return 0
  }
  if {[string match *BTerm* $source]} {
    return 1
  }
  set other [$source getInst]
  if {[info exists ::dof_clock($other)] && $::dof_clock($other) ne $::dof_clock($flop)} {
    return 1
  }
  return 0
}

# Keep a synchronizer's first stage off the end of a chain and off the end of its clock's run, before a lockup
# latch, so that its output feeds only flops of its own clock. The end of the chain is mended first, because that
# swap can leave a first stage at the end of a run.
proc dof_keep_sync_stages {members} {
  # Swap a first stage at the end with the nearest earlier flop that is no first stage
  set last [expr {[llength $members] - 1}]
  if {[dof_first_stage [lindex $members $last]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![dof_first_stage [lindex $members $i]]} {
        set moved [lindex $members $i]
        set members [lreplace $members $i $i [lindex $members $last]]
        set members [lreplace $members $last $last $moved]
        break
      }
    }
  }

  # Swap a first stage that ends its clock's run with the nearest earlier flop of its clock that is no first stage
  set count [llength $members]
  for {set i 0} {$i < $count - 1} {incr i} {
    set flop [lindex $members $i]
    set next [lindex $members [expr {$i + 1}]]
    if {$::dof_clock($next) eq $::dof_clock($flop) || ![dof_first_stage $flop]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $members $j]
      if {$::dof_clock($other) eq $::dof_clock($flop) && ![dof_first_stage $other]} {
        set members [lreplace [lreplace $members $j $j $flop] $i $i $other]
        puts "dof: [$flop getName] moved from the end of its clock's run, before [$next getName]"
        break
      }
    }
  }
  return $members
}

# Read a chain order file, one "CHAIN INSTANCE" line a flop, into a dict from chain number to its flops in order
proc dof_read_chains {path} {
  set block [ord::get_db_block]
  set chains [dict create]
  set source [open $path]
  while {[gets $source line] >= 0} {
    lassign $line chain name
    set flop [$block findInst $name]
    if {$flop == "NULL"} {
      close $source
      error "dof: scan flop $name of chain $chain in $path is not in the design"
    }
    dict lappend chains $chain $flop
  }
  close $source
  return $chains
}

# Length of the scan chains as the sum of the Manhattan distances between the origins of consecutive cells,
# from each scan_in port to the scan_out port, in um. chains is a dict from chain number to its flops in order.
proc dof_scan_length {chains} {
  set block [ord::get_db_block]
  set total 0
  dict for {chain members} $chains {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set px [$box xMin]
    set py [$box yMin]
    foreach flop $members {
      lassign [$flop getLocation] x y
      set total [expr {$total + abs($x - $px) + abs($y - $py)}]
      set px $x
      set py $y
    }
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set total [expr {$total + abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
  }
  return [dof_um $total]
}

# Remove the buffers that drive none of the given nets' loads any more, and then those that fed only them. Held
# cells stay. Returns the number removed.
proc dof_remove_unloaded_buffers {nets} {
  set block [ord::get_db_block]
  set removed 0
  set names {}
  foreach net $nets {
    if {$net != "NULL"} {
      lappend names [$net getName]
    }
  }
  set pending [lsort -unique $names]
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set net [$block findNet $name]
      if {$net == "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver == "" || [dof_is_held $driver] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        continue
      }
      lappend next [[[$driver findITerm A] getNet] getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set pending [lsort -unique $next]
  }
  return $removed
}

# Stop when a cell on a clock net drives nothing
proc dof_check_clock_loads {} {
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output == "NULL" || [set net [$output getNet]] == "NULL" || [$net getSigType] != "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend unloaded [$inst getName]
    }
  }
  if {[llength $unloaded]} {
    error "dof: [llength $unloaded] clock tree buffers drive nothing: [lrange $unloaded 0 9]"
  }
  puts "dof: every clock tree buffer drives a load"
}

# Stop when a buffer, inverter or delay cell that is not held drives nothing
proc dof_check_data_loads {} {
  set unloaded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dof_is_held $inst] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend unloaded [$inst getName]
    }
  }
  if {[llength $unloaded]} {
    error "dof: [llength $unloaded] buffers and inverters drive nothing: [lrange $unloaded 0 9]"
  }
  puts "dof: every buffer and inverter drives a load"
}

# Spare cells are the instances named spare_*, and the revision ties are the eight tie cells of the ID register
# that a metal change re-ties. Both are held by name: no pass of the flow may resize, swap, move to another
# flavour, rewire or remove them.
proc dof_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc dof_is_revision_tie {inst} {
  return [regexp {^u_regs\.g_revision\\?\[[0-7]\\?\]\.g_tie\.u_tie$} [$inst getName]]
}

proc dof_is_held {inst} {
  return [expr {[dof_is_spare $inst] || [dof_is_revision_tie $inst]}]
}

# The instances that a cell's output drives, sorted by name
proc dof_output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] != $inst} {
        lappend loads [[$load getInst] getName]
      }
    }
  }
  return [lsort -unique $loads]
}

# Stop when a revision tie, or with spares set a spare cell, is missing, has another master, or is wired otherwise
# than the floorplan and the spare placement left it. Each line of revision_ties.txt gives a tie's name, master
# and the instances it drives; each line of spares.txt gives a spare's island, name and master.
proc dof_check_held {{spares 1}} {
  set block [ord::get_db_block]
  set faults {}

  # Revision ties
  set source [open $::env(DOF_BUILD)/revision_ties.txt]
  set ties 0
  while {[gets $source line] >= 0} {
    lassign $line name master loads
    incr ties
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      lappend faults "revision tie $name is gone"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend faults "revision tie $name is now [[$inst getMaster] getName]"
    } elseif {[dof_output_loads $inst] ne $loads} {
      lappend faults "revision tie $name drives [dof_output_loads $inst], not $loads"
    }
  }
  close $source

  # Spare cells: gates with every input on a tie of their island and no output net, ties, and flops in a chain
  set listed 0
  if {$spares} {
    set source [open $::env(DOF_BUILD)/spares.txt]
    while {[gets $source line] >= 0} {
      lassign $line island name master
      incr listed
      set inst [$block findInst $name]
      if {$inst == "NULL"} {
        lappend faults "spare $name is gone"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend faults "spare $name is now [[$inst getMaster] getName]"
      }
      set tie_nets [list spare_${island}_low spare_${island}_high]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        set net [expr {[$iterm getNet] == "NULL" ? "" : [[$iterm getNet] getName]}]
        if {[dof_is_scan_flop $master]} {
          if {$net eq "" || ($pin eq "D" && $net ne [lindex $tie_nets 0])
              || ($pin eq "CLK" && [dof_clock_root [$iterm getNet]] eq "")} {
            lappend faults "spare flop $name has '$net' on $pin"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {![string match TIE* $master] && $net ne ""} {
            lappend faults "spare $name drives $net"
          }
        } elseif {$net ni $tie_nets} {
          lappend faults "spare $name has '$net' on $pin, not a tie of its island"
        }
      }
    }
    close $source
    set found 0
    foreach inst [$block getInsts] {
      incr found [dof_is_spare $inst]
    }
    if {$found != $listed} {
      lappend faults "$found spare cells in the design, $listed listed"
    }
  }

  foreach fault [lrange $faults 0 19] {
    puts "dof: held cell fault: $fault"
  }
  if {[llength $faults]} {
    error "dof: [llength $faults] faults on the spare cells and revision ties"
  }
  puts "dof: $ties revision ties[expr {$spares ? " and $listed spare cells" : ""}] unchanged"
}

# The port of the core clock, taken from the constraints. The flow fixes it at the layout's clock corner before
# the pin placer runs.
proc dof_clock_port {} {
  set ports [get_property [get_clocks core_clk] sources]
  if {[llength $ports] != 1} {
    error "dof: core_clk has [llength $ports] source ports, expected one"
  }
  return [get_full_name [lindex $ports 0]]
}
