# Metal-only ECO on the routed design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DOF_FLOW)/util.tcl
source $::env(DOF_FLOW)/metal_eco_timing.tcl

# Read the database of the previous round, which the make recipe copied in
load_design $::env(DOF_ECO_START).odb $::env(DOF_ECO_START).sdc
set block [ord::get_db_block]
dof_eco_mode func

# Record every cell's master, place and orientation, fill included
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $states
}
set cells_before [cell_states $block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    error "dof: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "dof: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Find a net, or make it when the patch names a new one
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    incr ::nets_made
  }
  return $net
}

# Keep the dont-touch flags of what the edits unlock, to set them again afterwards. The spares and their tie nets
# carry the flag so that the flow's repairs leave them alone, and odb refuses to reconnect them while it is set.
set locked {}
proc unlock {object} {
  if {$object != "NULL" && [$object isDoNotTouch]} {
    set kind [expr {[string match *dbNet* $object] ? "net" : "inst"}]
    lappend ::locked [list $kind [$object getName]]
    $object setDoNotTouch 0
  }
}

proc touch {net} {
  if {$net != "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc move_iterm {iterm net} {
  unlock [$iterm getInst]
  set old [$iterm getNet]
  if {$old != "NULL"} {
    unlock $old
    touch $old
    $iterm disconnect
  }
  unlock $net
  $iterm connect $net
  touch $net
}

# Start the incremental routing session before the edits, so that it sees every net they change
global_route -start_incremental

# Apply the edits. connect and drive move one pin onto a net, port moves an output port onto the patch's net,
# insert puts a delay cell in front of one pin, split puts a buffer in front of some loads of a net, and retie
# moves every load of a tie cell's net onto another tie's net.
set touched [dict create]
set nets_made 0
set edits 0
set source [open $::env(DOF_ECO_EDITS)]
foreach line [split [read $source] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line operation first second third fourth
  switch $operation {
    connect -
    drive {
      move_iterm [find_iterm [find_inst $first] $second] [patch_net $third]
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm == "NULL"} {
        error "dof: no port $first"
      }
      set net [patch_net $second]
      unlock [$bterm getNet]
      unlock $net
      touch [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      touch $net
    }
    insert {
      set iterm [find_iterm [find_inst $second] $third]
      set net [$iterm getNet]
      set cell [find_inst $first]
      move_iterm [find_iterm $cell A] $net
      move_iterm [find_iterm $cell Y] [patch_net $fourth]
      move_iterm $iterm [patch_net $fourth]
    }
    split {
      set net [$block findNet $second]
      if {$net == "NULL"} {
        error "dof: no net $second to split"
      }
      set cell [find_inst $first]
      move_iterm [find_iterm $cell A] $net
      move_iterm [find_iterm $cell Y] [patch_net $third]
      if {[$net getSigType] eq "CLOCK"} {
        [$block findNet $third] setSigType CLOCK
      }
      foreach pin [lrange $line 4 end] {
        regexp {^(.*)/([^/]+)$} $pin -> name terminal
        move_iterm [find_iterm [find_inst $name] $terminal] [patch_net $third]
      }
    }
    retie {
      set tie [find_inst $first]
      set net [$block findNet $second]
      set target [$block findNet $third]
      if {$net == "NULL" || $target == "NULL"} {
        error "dof: no net $second or $third to re-tie $first"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] != $tie} {
          move_iterm $iterm $target
        }
      }
    }
    default {
      error "dof: unknown edit $operation"
    }
  }
  incr edits
}
close $source
puts "dof: $edits edits, $nets_made nets made, [dict size $touched] nets touched"

# Remove the nets that the edits left with no pin at all
set removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    incr removed
  }
}

# Drop the wires of every touched net, so the router draws them again
set dropped 0
set listing [open $::env(DOF_ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    continue
  }
  puts $listing $name
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
close $listing
puts "dof: wires of $dropped nets dropped, $removed empty nets removed"
global_route -end_incremental

# Route the touched nets, and stop on any violation that the router leaves
set drc_report $::env(REPORTS_DIR)/metal_eco_drc.rpt
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
if {[file size $drc_report] > 0} {
  error "dof: the router left violations, see $drc_report"
}
foreach item [lsort -unique $locked] {
  lassign $item kind name
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object != "NULL"} {
    $object setDoNotTouch 1
  }
}

# Stop on any cell added, removed, moved, turned or changed, fill included
set cells_after [cell_states $block]
set changed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    if {$changed < 10} {
      puts "dof: cell $name changed from $state"
    }
    incr changed
  }
}
set added 0
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  }
}
if {$changed || $added} {
  error "dof: the ECO changed or removed $changed base cells and added $added"
}
puts "dof: all [dict size $cells_before] cells kept in place"

# Check the antennas of the new wires
set antenna_report $::env(REPORTS_DIR)/metal_eco_antenna.rpt
check_antennas -report_file $antenna_report
if {[file size $antenna_report] > 0} {
  error "dof: antenna violations, see $antenna_report"
}
global_connect

# Write the result as the fill stage of this variant, for the final report and GDS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time the result on its own extraction, which must come after the database is written because it drops the
# router's patches
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/metal_eco.spef
dof_eco_parasitics $::env(RESULTS_DIR)/metal_eco.spef
dof_eco_timing $::env(DOF_ECO_LABEL) $::env(DOF_ECO_TIMING)
# Hold is kept a few ps above zero, which sign-off's own extraction may take away
dof_eco_violations $::env(DOF_ECO_VIOLATIONS) 0 1000 1 $::env(DOF_ECO_HOLD_MARGIN)
dof_eco_late_clock_candidates $::env(DOF_ECO_LATE_CLOCK) $::env(DOF_ECO_SETUP_MARGIN)
dof_eco_hold_branches $::env(DOF_ECO_HOLD_BRANCHES) $::env(DOF_ECO_SETUP_MARGIN) 200 $::env(DOF_ECO_HOLD_MARGIN)
