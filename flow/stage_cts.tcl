# Clock tree stage
source $::env(DOF_FLOW)/util.tcl

set block [ord::get_db_block]

# Return the net at the root of a clock net, through the tree's buffers
proc tree_root {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Give each SRAM clock pin a buffer of its own beside the macro, fed DOF_SRAM_CLOCK_LIFT buffer levels above the
# nearest net of the tree of its old net that drives clock gates. The pin loads 25 fF, which would slow a shared
# leaf. A lift of one clocks the SRAMs ahead of their registers, which covers most of the 50 ps of hold that a
# fakeram input needs, but with the gated registers behind LVT clock gates it left the tree's skew at 78 ps
# against a limit of 80, so the SRAMs are now fed at the level of the gates.
proc gate_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] == "CLK" && [string match ICG* [[$inst getMaster] getName]]
    && ![dof_is_held $inst]}]
}

# Collect the buffered nets that drive clock gates, with their root
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[gate_clock $iterm]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  if {$driver == "" || [llength $points] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lappend points [$driver getLocation]
  lappend leaves [list $net $driver [tree_root $net] $points]
}

# Buffer each SRAM clock from the nearest of them
set macro_buffer [dof_find_master $::env(DOF_SRAM_CLOCK_BUFFER)]
set count 0
foreach entry $::dof_macro_clocks {
  lassign $entry iterm root_name
  set macro [$iterm getInst]
  set root [$block findNet $root_name]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root points
    if {$leaf_root != $root} {
      continue
    }
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best == "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    error "dof: no leaf of $root_name for [$macro getName]"
  }
  set feed [[$best findITerm Y] getNet]
  for {set lift 0} {$lift < $::env(DOF_SRAM_CLOCK_LIFT)} {incr lift} {
    set up [[$best findITerm A] getNet]
    set driver [dof_driver_of $up]
    if {$driver == "" || [string match *BTerm* $driver] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set feed $up
    set best [$driver getInst]
  }
  set box [$macro getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$pin_x + $side * [dof_dbu 2.0] - ($side < 0 ? [$macro_buffer getWidth] : 0)}]
  set buffer [dof_insert_buffer $macro_buffer clkbuf_sram_$count clknet_sram_$count $feed [list $iterm] $x $pin_y 1]
  puts [format "dof: %s clock from %s by %s, %.1f um away" [$macro getName] [$feed getName] \
    [$buffer getName] [dof_um $best_distance]]
  incr count
}
global_connect
detailed_placement

# Time the tree with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(DOF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the APB tree to the mean insertion of the core tree at the slow corner. One tester clock drives both
# clock ports in shift mode, and the APB registers would otherwise launch well before the core registers and the
# port budgets. The delay buffers go in at the pclk port, one at a time.
proc tree_gap {} {
  set slow [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival apb_clk slow]}]
  set fast [expr {[mean_clock_arrival core_clk fast] - [mean_clock_arrival apb_clk fast]}]
  return [list [set $::env(DOF_APB_BALANCE_CORNER)] $slow $fast]
}
set delay_master [dof_find_master $::env(DOF_APB_DELAY_BUFFER)]
set port_net [[$block findBTerm pclk] getNet]
set port_box [[$block findBTerm pclk] getBBox]
set pin_x [$port_box xCenter]
set pin_y [expr {[$port_box yMax] + [dof_dbu 1.0]}]
lassign [tree_gap] gap slow fast
puts [format "dof: core tree %.1f ps after the APB tree at the slow corner, %.1f ps at the fast one" $slow $fast]
set step 0.0
for {set count 0} {$count < 32 && $gap > $step / 2} {incr count} {
  dof_insert_buffer $delay_master pclk_delay_$count pclk_delay_${count}_y $port_net [$port_net getITerms] \
    $pin_x $pin_y 1
  estimate_parasitics -placement
  set before $gap
  lassign [tree_gap] gap slow fast
  set step [expr {$before - $gap}]
}
puts [format "dof: %d delay buffers on pclk, core tree now %.1f ps after the APB tree at the slow corner, %.1f ps at the fast one" \
  $count $slow $fast]
global_connect
detailed_placement

# Take the port budgets from the mean arrival of the finished trees
read_sdc $::env(DOF_SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Put the scan chains in the order of the finished tree, before hold repair sees them
if {$::env(DOF_SCAN_ORDER) eq "tree"} {
  source $::env(DOF_FLOW)/scan_order.tcl
  dof_scan_order_by_tree
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
} elseif {$::env(DOF_SCAN_ORDER) ne "placement"} {
  error "dof: DOF_SCAN_ORDER is $::env(DOF_SCAN_ORDER), not tree or placement"
}

# Give the data cells the slowest flavour that meets the setup margin, before hold repair sees their delays
if {$::env(DOF_VT_STAGE) eq "cts"} {
  source $::env(DOF_FLOW)/vt.tcl
  estimate_parasitics -placement
  dof_vt_assign $::env(DOF_VT_MARGIN_CTS) {estimate_parasitics -placement}
  repair_design
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# Repair setup and hold at both corners, then hold in shift mode. The shift repair comes last, because the
# functional repair resizes every cell and takes out the buffers that only shift mode needs.
repair_timing_helper
dof_repair_shift_hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Stop on a clock tree buffer that drives nothing, or a changed spare cell or revision tie
dof_check_clock_loads
dof_check_held

dof_write_stage 9_cts
