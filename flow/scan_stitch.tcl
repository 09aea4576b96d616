# Scan chain stitching
source $::env(DOF_FLOW)/util.tcl

dof_write_stage 6_global_place

# Check the revision ties, then add the spare-cell islands, whose flops join the chains below
dof_check_held 0
source $::env(DOF_FLOW)/spares.tcl

set block [ord::get_db_block]
set chains $::env(DOF_SCAN_CHAINS)

# Collect the scan flops with their clock port and location
set core [$block getCoreArea]
set strip [expr {([$core yMax] - [$core yMin]) / (2.0 * $chains)}]
set core_port [dof_clock_port]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|SDFL)} $master]} {
    error "dof: [$inst getName] ($master) is not a scan flop"
  }
  if {![dof_is_scan_flop $master]} {
    continue
  }
  set root [dof_clock_root [[$inst findITerm CLK] getNet]]
  if {$root == ""} {
    error "dof: clock of [$inst getName] reaches no port"
  }
  set clock($inst) $root
  lassign [$inst getLocation] x y
  set band [expr {int(($y - [$core yMin]) / $strip)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $inst [expr {$root eq $core_port ? 1 : 0}] $band $key]
}
set total [llength $flops]
if {$total < $chains} {
  error "dof: $total scan flops for $chains chains"
}

# Order the APB flops first, then the core flops, each along a serpentine.
# The sorts are stable, so they run from the least to the most significant key.
set order {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $flops]]] {
  lappend order [lindex $entry 0]
}

# Clock port of every scan flop, for the synchronizer rule
array set ::dof_clock [array get clock]

# Cut the order into chains whose lengths differ by at most one
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Move a synchronizer's first stage away from the end of the chain and of its clock's run
  set members [dof_keep_sync_stages $members]
  set chain_members($chain) $members
}

# Stitch each chain from scan_in to scan_out, with a lockup latch between clocks
set latch_master [dof_find_master DLLx1_ASAP7_75t_L]
set gate_master [dof_find_master AND2x2_ASAP7_75t_L]
set port_buffer_master [dof_find_master BUFx4_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port == "NULL" || $out_port == "NULL"} {
    error "dof: no scan port for chain $chain"
  }
  set net [$in_port getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set previous ""
  foreach flop $chain_members($chain) {
    if {$previous ne "" && $clock($previous) ne $clock($flop)} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      [$latch findITerm Q] connect $net
      lassign [$flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [dof_output_net $flop]
    set previous $flop
  }
  # Gate the chain's end with scan_en, because scan_out must read 0 in functional mode
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  set net [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm Y] connect $net
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Drive the port from a buffer of its own, as every other output has
  set old [$out_port getNet]
  set port_box [$out_port getBBox]
  set buffer [dof_insert_buffer $port_buffer_master scan_out_buffer_$chain scan_out_buffered_$chain $net \
    [list $out_port] [$port_box xMin] [$port_box yMin]]
  set net [[$buffer findITerm Y] getNet]
  if {$old != "NULL" && $old != $net} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]] && ![dof_is_held $tie]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set first [lindex $chain_members($chain) 0]
  set last [lindex $chain_members($chain) end]
  puts [format "dof: chain %2d: %5d flops, %s to %s" $chain [llength $chain_members($chain)] \
    [$first getName] [$last getName]]
}
global_connect
puts "dof: $total scan flops in $chains chains, $latches lockup latches"

# Record the chains for the floorplan check
set out [open $::env(DOF_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach flop $chain_members($chain) {
    puts $out "$chain [$flop getName]"
  }
}
close $out
set placed_chains [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set placed_chains $chain $chain_members($chain)
}
puts [format "dof: scan chains %.0f um long, in placement order" [dof_scan_length $placed_chains]]

dof_check_supplies 0
dof_check_held
dof_write_stage 7_scan_stitch
