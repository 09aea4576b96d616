# Spare-cell islands

# Island mix. A fix in metal here is most likely a register bit with its term in the APB read mux (scan flop and
# AO22), a compare or count bit (XOR2 with NAND2, NOR2, AOI22 and OAI22), an enable or gating term (the same gates,
# and a clock gate for a new group of registers), or a delay on a short path (HB1xp67). Inverters and buffers in
# two strengths mend polarity and drive. The island's TIEHI and TIELO hold its inputs, and each is also the spare
# tie that a revision bit of ID is re-tied to. A metal change cannot change a cell's flavour, so the gates, flop
# and clock gate are LVT, fast enough for a path near the setup margin, and the delay cell and ties are RVT.
# Each input is held at the level of least leakage in the kit's Liberty.
set spare_mix {
  flop  SDFHx1_ASAP7_75t_L  low
  gate  ICGx1_ASAP7_75t_L   low
  ao22  AO22x1_ASAP7_75t_L  high
  nand2 NAND2x1_ASAP7_75t_L low
  nor2  NOR2x1_ASAP7_75t_L  high
  tiehi TIEHIx1_ASAP7_75t_R -
  tielo TIELOx1_ASAP7_75t_R -
  aoi22 AOI22x1_ASAP7_75t_L high
  oai22 OAI22x1_ASAP7_75t_L high
  xor2  XOR2x1_ASAP7_75t_L  high
  inv1  INVx1_ASAP7_75t_L   high
  inv3  INVx3_ASAP7_75t_L   high
  buf2  BUFx2_ASAP7_75t_L   low
  buf4  BUFx4_ASAP7_75t_L   low
  hold  HB1xp67_ASAP7_75t_R low
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [dof_dbu $::env(DOF_SPARE_PITCH)]
set reach [dof_dbu $::env(DOF_SPARE_REACH)]
set step [dof_dbu 2.0]
set shortest [dof_dbu 3.0]
set row_limit [dof_dbu 4.0]

# Collect the row segments by height
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site [$row getSite]
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set levels [lsort -integer [dict keys $segments]]

proc segment_at {segments y x} {
  if {[dict exists $segments $y]} {
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1
      if {$x >= $x0 && $x < $x1} {
        return $segment
      }
    }
  }
  return ""
}

# Sample the rows every 2 um along and every fourth row up. An island may stand at a sample on a segment of 3 um
# or more, such as the channel between two SRAMs.
set samples {}
set index 0
foreach y $levels {
  if {$index % 4 == 0} {
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1
      set candidate [expr {$x1 - $x0 >= $shortest}]
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        lappend samples [list $x [expr {$y + $row_height / 2}] $candidate]
      }
    }
  }
  incr index
}

proc nearest_candidate {samples x y} {
  set best ""
  set best_distance 0
  foreach sample $samples {
    lassign $sample sx sy candidate
    if {!$candidate} {
      continue
    }
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $sx $sy]
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc nearest_island {islands x y} {
  set best_distance ""
  foreach island $islands {
    lassign $island ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
    }
  }
  return $best_distance
}

# Lay a triangular grid over the core and move each point to the nearest sample that may take an island
set islands {}
set lattice_rows 0
for {set y [expr {[$core yMin] + $pitch / 4}]} {$y < [$core yMax]} {set y [expr {$y + $pitch * sqrt(3) / 2}]} {
  set offset [expr {$lattice_rows % 2 ? $pitch : $pitch / 2}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    lassign [nearest_candidate $samples $x $y] point distance
    if {$point eq "" || $distance > $pitch / 2} {
      continue
    }
    set near [nearest_island $islands {*}$point]
    if {$near eq "" || $near > $pitch / 2} {
      lappend islands $point
    }
  }
  incr lattice_rows
}
set lattice_islands [llength $islands]

# Add an island wherever a sample still lies beyond the reach, at the nearest sample that may take one, unless
# that is no nearer than the islands that it has
set distances {}
foreach sample $samples {
  lappend distances [nearest_island $islands {*}[lrange $sample 0 1]]
}
for {set i 0} {$i < [llength $samples]} {incr i} {
  if {[lindex $distances $i] <= $reach} {
    continue
  }
  lassign [lindex $samples $i] x y
  lassign [nearest_candidate $samples $x $y] point distance
  if {$distance >= [lindex $distances $i]} {
    continue
  }
  lappend islands $point
  lassign $point ix iy
  for {set k 0} {$k < [llength $samples]} {incr k} {
    lassign [lindex $samples $k] sx sy
    set distance [expr {hypot($sx - $ix, $sy - $iy)}]
    if {$distance < [lindex $distances $k]} {
      lset distances $k $distance
    }
  }
}
set worst 0
foreach distance $distances {
  set worst [expr {max($worst, $distance)}]
}
puts [format "dof: %d spare islands, %d on a %.0f um grid, every row within %.1f um of one" [llength $islands] \
  $lattice_islands $::env(DOF_SPARE_PITCH) [dof_um $worst]]

# A spare flop's clock: that of its nearest functional flop above the flop's own enable gates, which is the
# core's root-gated clock or a clock port's net. A fix takes its enable from the island's clock gate or an AO22
# hold term. Hung behind a functional enable gate instead, most spare flops left the equivalence check of the
# final netlist undecided.
proc spare_clock {net} {
  set path [dof_clock_path $net]
  if {[llength $path] == 0} {
    error "dof: clock net [$net getName] reaches no port"
  }
  foreach step [lrange $path 0 end-1] {
    set driver [dof_driver_of $step]
    if {$driver ne "" && ![string match *BTerm* $driver] && [[$driver getInst] getName] eq "u_cg_root.u_icg"} {
      return $step
    }
  }
  return [lindex $path end-1]
}

# Collect the functional flops and the scan enable leaves
set flops {}
foreach inst [$block getInsts] {
  if {[dof_is_scan_flop [[$inst getMaster] getName]]} {
    lappend flops [list {*}[$inst getLocation] [[$inst findITerm CLK] getNet]]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_tree_1_[0-9]+$} [$inst getName]]} {
    set net [[$inst findITerm Y] getNet]
    lappend leaves [list {*}[$inst getLocation] $net]
  }
}

proc nearest_entry {entries x y {usable ""}} {
  set best ""
  set best_distance 0
  foreach entry $entries {
    lassign $entry ex ey
    set distance [expr {hypot($ex - $x, $ey - $y)}]
    if {($best eq "" || $distance < $best_distance) && ($usable eq "" || [{*}$usable $entry])} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

# A leaf with room takes at most 28 scan enable pins, as after the regrouping
proc leaf_has_room {entry} {
  return [expr {[llength [[lindex $entry 2] getITerms]] - 1 < 28}]
}

# Place and tie each island. Its cells stand in rows of up to 4 um from the island's point, nearest rows first,
# and are legalized by detailed placement. The tree builder balances the flop as one of its clock's sinks, and
# the stitcher below puts it in a chain. It carries no dont-touch, which would stop the tree builder; the flow's
# own passes leave it by name.
set islands [lsort -integer -index 1 [lsort -integer -index 0 $islands]]

# Each island's flop clock, by its nearest functional flop
set flop_clocks {}
foreach island $islands {
  lassign $island x y
  lappend flop_clocks [spare_clock [lindex [nearest_entry $flops $x $y] 2]]
}

# Each clock port's tree keeps at least DOF_SPARE_TREE_FLOPS spare flops, since a new register bit on a tree
# without a spare flop of its own takes one of another tree, and its scan chain then crosses between the trees
# without a lockup latch. A new configuration bit takes two on the APB clock, in the register file and in the
# synchronizer. A tree short of them takes the flops of the islands nearest its own flops from a tree that keeps
# its minimum.
set roots [dict create]
foreach entry $flops {
  set net [lindex $entry 2]
  if {![dict exists $roots $net]} {
    dict set roots $net [dof_clock_root $net]
  }
}
proc spare_tree_count {flop_clocks roots root} {
  set count 0
  foreach net $flop_clocks {
    if {[dict get $roots $net] eq $root} {
      incr count
    }
  }
  return $count
}
foreach net $flop_clocks {
  if {![dict exists $roots $net]} {
    dict set roots $net [dof_clock_root $net]
  }
}
set tree_flops $::env(DOF_SPARE_TREE_FLOPS)
foreach root [lsort -unique [dict values $roots]] {
  if {$root eq ""} {
    continue
  }
  set own {}
  foreach entry $flops {
    if {[dict get $roots [lindex $entry 2]] eq $root} {
      lappend own $entry
    }
  }
  while {[spare_tree_count $flop_clocks $roots $root] < $tree_flops} {
    set best ""
    for {set i 0} {$i < [llength $islands]} {incr i} {
      set donor [dict get $roots [lindex $flop_clocks $i]]
      if {$donor eq $root || [spare_tree_count $flop_clocks $roots $donor] <= $tree_flops} {
        continue
      }
      lassign [lindex $islands $i] x y
      set entry [nearest_entry $own $x $y]
      set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
        set best_entry $entry
      }
    }
    if {$best eq ""} {
      error "dof: no island's flop can move to the clock tree of $root"
    }
    set net [spare_clock [lindex $best_entry 2]]
    dict set roots $net $root
    lset flop_clocks $best $net
    puts [format "dof: the flop of island %03d goes to the clock tree of %s, %.1f um from its nearest flop" $best \
      $root [dof_um $best_distance]]
  }
}
foreach root [lsort -unique [dict values $roots]] {
  puts "dof: [spare_tree_count $flop_clocks $roots $root] spare flops on the clock tree of $root"
}

set out [open $::env(DOF_BUILD)/spares.txt w]
set number 0
set area 0.0
foreach island $islands {
  lassign $island x y
  set tag [format %03d $number]
  incr number
  set ties(low) [odb::dbNet_create $block spare_${tag}_low]
  set ties(high) [odb::dbNet_create $block spare_${tag}_high]

  # Find the rows around the point that reach it
  set base [expr {$y - $row_height / 2}]
  set rows {}
  foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
    set segment [segment_at $segments [expr {$base + $offset * $row_height}] $x]
    if {$segment ne ""} {
      lappend rows [list [expr {$base + $offset * $row_height}] {*}$segment]
    }
  }

  # Share the cells out among them
  set part 0
  set used(0) 0
  foreach {role master level} $spare_mix {
    set width [[dof_find_master $master] getWidth]
    lassign [lindex $rows $part] row_y x0 x1
    if {$used($part) > 0 && $used($part) + $width > min($row_limit, $x1 - $x0) && $part < [llength $rows] - 1} {
      incr part
      set used($part) 0
    }
    set row_of($role) $part
    incr used($part) $width
  }
  for {set i 0} {$i <= $part} {incr i} {
    lassign [lindex $rows $i] row_y x0 x1
    set start [expr {max($x0, min($x - $used($i) / 2, $x1 - $used($i)))}]
    set cursor($i) [expr {$x0 + (($start - $x0) / $site_width) * $site_width}]
  }

  foreach {role master level} $spare_mix {
    set inst [odb::dbInst_create $block [dof_find_master $master] spare_${tag}_$role]
    lassign [lindex $rows $row_of($role)] row_y x0 x1 orient
    $inst setOrient $orient
    $inst setLocation $cursor($row_of($role)) $row_y
    $inst setPlacementStatus PLACED
    incr cursor($row_of($role)) [[$inst getMaster] getWidth]
    set area [expr {$area + [dof_um [[$inst getMaster] getWidth]] * [dof_um [[$inst getMaster] getHeight]]}]

    if {$role eq "tiehi"} {
      [$inst findITerm H] connect $ties(high)
    } elseif {$role eq "tielo"} {
      [$inst findITerm L] connect $ties(low)
    } elseif {$role eq "flop"} {
      [$inst findITerm D] connect $ties(low)
      [$inst findITerm CLK] connect [lindex $flop_clocks [expr {$number - 1}]]
      set leaf [lindex [nearest_entry $leaves $x $y leaf_has_room] 2]
      $leaf setDoNotTouch 0
      [$inst findITerm SE] connect $leaf
      $leaf setDoNotTouch 1
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $ties($level)
        }
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    puts $out [list $tag [$inst getName] $master]
  }
  $ties(low) setDoNotTouch 1
  $ties(high) setDoNotTouch 1
}
close $out
puts [format "dof: %d spare cells in %d islands, %.1f um2" [expr {$number * [llength $spare_mix] / 3}] $number $area]
