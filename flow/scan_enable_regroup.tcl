# Scan enable leaves after placement

# Hang each scan enable pin that placement took far from its leaf buffer on the nearest leaf that has room. The
# tree is built from the positions before global placement, and a few flops end up 40 um from their leaf, where
# the wire alone breaks the slew limit. Spare flops keep the leaf that the spare placement chose.
set block [ord::get_db_block]
set reach [dof_dbu $::env(DOF_SCAN_ENABLE_REACH)]
set room 28
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_tree_1_[0-9]+$} [$inst getName]]} {
    lappend leaves $inst
  }
}
set load [dict create]
foreach leaf $leaves {
  dict set load $leaf [expr {[llength [[[$leaf findITerm Y] getNet] getITerms]] - 1}]
}

proc leaf_distance {leaf inst} {
  lassign [$leaf getLocation] leaf_x leaf_y
  lassign [$inst getLocation] x y
  return [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
}

set moved 0
foreach leaf $leaves {
  set net [[$leaf findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dof_is_held $inst]} {
      continue
    }
    set distance [leaf_distance $leaf $inst]
    if {$distance <= $reach} {
      continue
    }
    set best ""
    set best_distance $distance
    foreach other $leaves {
      if {$other == $leaf || [dict get $load $other] >= $room} {
        continue
      }
      set other_distance [leaf_distance $other $inst]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best == ""} {
      continue
    }
    set target [[$best findITerm Y] getNet]
    $net setDoNotTouch 0
    $target setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $net setDoNotTouch 1
    $target setDoNotTouch 1
    dict incr load $leaf -1
    dict incr load $best
    incr moved
  }
}

# Remove the leaves left without pins
set removed 0
foreach leaf $leaves {
  if {[dict get $load $leaf] == 0} {
    set net [[$leaf findITerm Y] getNet]
    set parent [[$leaf findITerm A] getNet]
    $leaf setDoNotTouch 0
    $net setDoNotTouch 0
    $parent setDoNotTouch 0
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    $parent setDoNotTouch 1
    incr removed
  }
}
puts "dof: $moved scan enable pins moved to a nearer leaf, $removed leaves left empty removed"
