# Scan flop swap
source $::env(DOF_FLOW)/util.tcl

set block [ord::get_db_block]

# Find or make the scan enable net
set se_port [$block findBTerm scan_en]
if {$se_port == "NULL"} {
  error "dof: no scan_en port"
}
set se_net [$se_port getNet]
if {$se_net == "NULL"} {
  set se_net [odb::dbNet_create $block scan_en]
  $se_port connect $se_net
}

proc move_pin {from_inst from_pin to_inst to_pin} {
  set net [[$from_inst findITerm $from_pin] getNet]
  if {$net != "NULL"} {
    [$to_inst findITerm $to_pin] connect $net
  }
}

# Drop a tie cell and its net once nothing else hangs on the net
proc drop_if_unused {net} {
  if {$net == "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  } elseif {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

# Replace each flop by its scan twin under the same name
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [dof_scan_twin [[$inst getMaster] getName]]
  if {$twin == ""} {
    continue
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block [dof_find_master $twin] ${name}__scan]
  move_pin $inst CLK $scan CLK
  move_pin $inst D $scan D
  if {[$inst findITerm QN] != "NULL"} {
    move_pin $inst QN $scan QN
  } else {
    # Rebuild Q from the twin's QN with an inverter
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net != "NULL"} {
      set inverter [odb::dbInst_create $block [dof_find_master INVx2_ASAP7_75t_L] ${name}__q]
      set qn_net [odb::dbNet_create $block ${name}__qn]
      [$scan findITerm QN] connect $qn_net
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect $q_net
      incr inverted
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm SE] connect $se_net
  incr swapped
}
puts "dof: $swapped flops swapped for scan flops, $inverted with an output inverter"

# Tie every clock gate's test enable to scan_en
set gates 0
set old_nets [dict create]
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se == "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set old [$se getNet]
  if {$old != $se_net} {
    $se disconnect
    $se connect $se_net
    if {$old != "NULL"} {
      dict set old_nets [$old getName] 1
    }
  }
  incr gates
}
puts "dof: scan_en on $gates clock gates"

# Remove what drove the old test enables. The floorplan's timing repair buffers the synthesized scan_en net, and
# those buffers would be left driving nothing.
set removed 0
foreach name [dict keys $old_nets] {
  drop_if_unused [$block findNet $name]
  set net [$block findNet $name]
  if {$net != "NULL"} {
    incr removed [dof_remove_unloaded_buffers [list $net]]
  }
}
puts "dof: $removed buffers of the old test enables removed"

# Stop on any flop left without a scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|SDFL)} $master]} {
    error "dof: [$inst getName] ($master) has no scan twin"
  }
}

global_connect
