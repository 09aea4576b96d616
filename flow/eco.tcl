# Timing ECO on the routed design
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DOF_FLOW)/util.tcl

# Read the routed design that the make recipe copied from the base run
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]
dof_check_held

# Take the port budgets from the mean arrival of the routed trees
set ::clock_tree_built 1
read_sdc $::env(DOF_SDC)
set_propagated_clock [all_clocks]

# Time the routed wires from the base run's extraction, or from sign-off's parasitics when given. Extraction
# here would drop the router's patches from the database before it is written.
proc report_routed_timing {} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
proc read_routed_parasitics {} {
  if {[info exists ::env(DOF_ECO_SPEF_SLOW)] && $::env(DOF_ECO_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(DOF_ECO_SPEF_SLOW)
    read_spef -corner fast $::env(DOF_ECO_SPEF_FAST)
  } else {
    # One extraction serves both corners, but each corner must be told: read once, the fast corner's hold reads
    # a few picoseconds better than sign-off's
    read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco.spef
  }
}
read_routed_parasitics
puts "dof: routed timing before the ECO"
report_routed_timing

# Record where each cell stands and which pins each net has. A cell's flavour is left out of its state, since a
# swap between flavours keeps every pin and wire.
proc cell_state {inst} {
  return [list [dof_vt_base [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Put a buffer back between each functional input port and its logic where a repair has merged the port's buffer
# into a gate, because the SoC's drivers are budgeted against one buffer's load. The buffer stands by the logic,
# so that the port's wire keeps its length and load. Clock ports feed their trees, and the scan ports are held
# constant in the functional mode.
proc buffer_input_ports {block} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_ports [get_full_name $port]
    }
  }
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net == "NULL" ||
        $name in $clock_ports || [string match scan_* $name]} {
      continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend logic [$iterm getInst]
      }
    }
    if {$logic eq ""} {
      continue
    }
    set box [[lindex $logic 0] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -location [list [dof_um [$box xCenter]] [dof_um [$box yCenter]]] -buffer_name port_buffer -net_name port_buffer_net
    puts "dof: buffer put back between port $name and [[lindex $logic 0] getName]"
    incr buffered
  }
  puts "dof: $buffered input ports buffered again"
}

# Give the data cells the slowest flavour that meets the setup margin on the routed wires. A swap between
# flavours keeps footprint and pins, so it runs before the incremental routing session, which would take the
# wires off every net of a swapped cell.
if {$::env(DOF_VT_STAGE) in {cts eco}} {
  source $::env(DOF_FLOW)/vt.tcl
  dof_vt_assign $::env(DOF_VT_MARGIN) read_routed_parasitics
  dof_vt_port_paths
  read_routed_parasitics
  report_routed_timing
}

remove_fillers
set cells_before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental
buffer_input_ports $block

# Repair the ends that come within the setup margin or the ECO's hold margin in the functional mode, then those
# that come within the hold margin in shift mode, and keep nothing in hand at the others, so that the patch stays
# small. The setup margin is the Vt assignment's, so that hold repair does not spend the slack it left.
set setup_margin [expr {$::env(DOF_VT_STAGE) in {cts eco} ? $::env(DOF_VT_MARGIN) : 0}]
repair_timing -setup_margin $setup_margin -hold_margin $::env(DOF_ECO_HOLD_MARGIN) -hold_missed_only -verbose
dof_repair_shift_hold -hold_margin $::env(DOF_ECO_HOLD_MARGIN) -hold_missed_only

# Shift mode's hold repair cannot see the functional setup paths, so raise again where it took their slack, and
# mend the functional hold that the raise may break
if {$::env(DOF_VT_STAGE) in {cts eco}} {
  dof_vt_raise $::env(DOF_VT_MARGIN) read_routed_parasitics
  repair_timing -hold -setup_margin $setup_margin -hold_margin $::env(DOF_ECO_HOLD_MARGIN) -hold_missed_only
  report_routed_timing
}


buffer_input_ports $block
detailed_placement

# Drop the wires of every net whose pins changed or moved, so the router draws them again
set touched [dict create]
set pins_after [net_pins $block]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "dof: [dict size $touched] nets touched by the ECO, wires of $dropped dropped"
global_route -end_incremental

# Route the touched nets and fill the rows again
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
dof_check_held
dof_check_data_loads

# Write the result as the fill stage of this variant, for the final report and GDS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
dof_write_stage 14_eco

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "dof: routed timing after the ECO"
report_routed_timing
