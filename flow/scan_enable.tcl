# Scan enable tree
source $::env(DOF_FLOW)/util.tcl

# Order the loads of one level along a serpentine, so each group lies close together
proc serpentine {nodes fanout} {
  set core [[ord::get_db_block] getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  set bands [expr {max(1, int(round(sqrt([llength $nodes] / double($fanout)))))}]
  set keyed {}
  foreach node $nodes {
    lassign $node iterm x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) * $bands / $height))}]
    lappend keyed [list $iterm $x $y $band [expr {$band % 2 ? -$x : $x}]]
  }
  return [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]
}

# Build the tree before the timing-driven placement, which would otherwise buffer scan_en
# as one long chain, and keep it from later repairs. The cells stand where the placement
# without pins left them.
set block [ord::get_db_block]
set se_port [$block findBTerm scan_en]
set se_net [$se_port getNet]
set nodes {}
foreach iterm [$se_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend nodes [list $iterm $x $y]
}
set level 0
set tree {}
while {[llength $nodes] > 1} {
  incr level
  set fanout [expr {$level == 1 ? 24 : 16}]
  set master [dof_find_master [expr {$level == 1 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]]
  set ordered [serpentine $nodes $fanout]
  set nodes {}
  for {set i 0} {$i < [llength $ordered]} {incr i $fanout} {
    set group [lrange $ordered $i [expr {$i + $fanout - 1}]]
    set name scan_en_tree_${level}_[expr {$i / $fanout}]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm Y] connect $net
    lappend tree $buffer $net
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend nodes [list [$buffer findITerm A] [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  puts "dof: scan_en tree level $level: [llength $nodes] buffers"
}
[lindex $nodes 0 0] connect $se_net
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
