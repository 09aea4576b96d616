# Scan chains in clock tree order

# Compare two order keys number by number; a key that ends first sorts first
proc scan_order_key_compare {a b} {
  foreach x $a y $b {
    if {$x eq ""} {
      return -1
    }
    if {$y eq ""} {
      return 1
    }
    if {$x < $y} {
      return -1
    }
    if {$x > $y} {
      return 1
    }
  }
  return 0
}

# Stitch each chain again in depth-first order of the built clock tree. A chain keeps its flops, and the
# children of every tree net follow the mean placement position of their flops, so the chain still crosses its
# region from scan_in to scan_out. Neighbours then share their clock path, which the hold check of a shift path
# otherwise derates over its whole unshared length.
proc dof_scan_order_by_tree {} {
  set block [ord::get_db_block]

  # Chains of the placement stage
  set placed [dof_read_chains $::env(DOF_BUILD)/scan_chains.txt]

  # Clock path and port of every flop
  array unset ::dof_clock
  dict for {chain members} $placed {
    foreach flop $members {
      set path [dof_clock_path [[$flop findITerm CLK] getNet]]
      if {[llength $path] == 0} {
        error "dof: clock of [$flop getName] reaches no port"
      }
      set clock_path($flop) [lreverse [lrange $path 0 end-1]]
      set ::dof_clock($flop) [lindex $path end]
    }
  }

  set core_port [dof_clock_port]
  set ordered [dict create]
  dict for {chain members} $placed {
    # Mean placement position of the chain's flops under each net of the tree
    array unset sum
    array unset count
    set index 0
    foreach flop $members {
      set position($flop) $index
      foreach net $clock_path($flop) {
        set id [$net getId]
        if {![info exists sum($id)]} {
          set sum($id) 0
          set count($id) 0
        }
        incr sum($id) $index
        incr count($id)
      }
      incr index
    }
    # Key: the clock port (APB first), then for each net from the root down its mean position and its id, and
    # last the flop's own position under its leaf
    set keyed {}
    foreach flop $members {
      set key [list [expr {$::dof_clock($flop) eq $core_port ? 1 : 0}]]
      foreach net $clock_path($flop) {
        set id [$net getId]
        lappend key [expr {double($sum($id)) / $count($id)}] $id
      }
      lappend key $position($flop) -1
      lappend keyed [list $key $flop]
    }
    set order {}
    foreach entry [lsort -command scan_order_key_compare -index 0 $keyed] {
      lappend order [lindex $entry 1]
    }

    # Start the chain on a core flop. The scan inputs are timed against core_clk in functional mode, so an APB
    # flop behind one is bounded by the crossing's one-period limit after the port's own budget, and the shift hold
    # buffers that its later clock needs then break that limit at 833 ps.
    if {$::dof_clock([lindex $order 0]) ne $core_port} {
      foreach flop $order {
        if {$::dof_clock($flop) eq $core_port} {
          set order [linsert [lsearch -all -inline -not -exact $order $flop] 0 $flop]
          break
        }
      }
    }
    dict set ordered $chain [dof_keep_sync_stages $order]
  }

  set length_before [dof_scan_length $placed]

  # Lockup latches of the placement stage, to be used again where a chain still passes between clocks
  set spare_latches [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^scan_lockup_([0-9]+)_[0-9]+$} [$inst getName] -> chain]} {
      dict lappend spare_latches $chain $inst
    }
  }
  set latch_master [dof_find_master DLLx1_ASAP7_75t_L]

  # Stitch again: each scan input takes the QN of the flop before it, or the port, or a lockup latch
  set old_si_nets {}
  set old_clock_nets {}
  set latches 0
  set new_latches 0
  dict for {chain members} $ordered {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous ""
    foreach flop $members {
      if {$previous ne "" && $::dof_clock($previous) ne $::dof_clock($flop)} {
        set pool [expr {[dict exists $spare_latches $chain] ? [dict get $spare_latches $chain] : {}}]
        if {[llength $pool]} {
          set latch [lindex $pool 0]
          dict set spare_latches $chain [lrange $pool 1 end]
          lappend old_clock_nets [[$latch findITerm CLK] getNet]
          lappend old_si_nets [[$latch findITerm D] getNet]
          foreach pin {CLK D} {
            [$latch findITerm $pin] disconnect
          }

          # Move the latch to the flop whose clock it takes, so that the leaf net does not run to its old place
          lassign [$previous getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
        } else {
          set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_tree_$new_latches]
          [$latch findITerm Q] connect [odb::dbNet_create $block scan_lockup_${chain}_tree_${new_latches}_q]
          lassign [$previous getLocation] x y
          $latch setLocation $x $y
          $latch setPlacementStatus PLACED
          incr new_latches
        }
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [[$latch findITerm Q] getNet]
        incr latches
      }
      set si [$flop findITerm SI]
      lappend old_si_nets [$si getNet]
      $si disconnect
      $si connect $net
      set net [dof_output_net $flop]
      set previous $flop
    }
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate == "NULL"} {
      error "dof: no scan_out gate for chain $chain"
    }
    set gate_input [$gate findITerm A]
    lappend old_si_nets [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $net
  }
  set removed_latches 0
  dict for {chain pool} $spare_latches {
    foreach latch $pool {
      lappend old_clock_nets [[$latch findITerm CLK] getNet]
      lappend old_si_nets [[$latch findITerm D] getNet]
      set q [[$latch findITerm Q] getNet]
      odb::dbInst_destroy $latch
      if {$q != "NULL" && [llength [$q getITerms]] == 0 && [llength [$q getBTerms]] == 0} {
        odb::dbNet_destroy $q
      }
      incr removed_latches
    }
  }

  # Buffers that fed only scan inputs and lockup latches before, and now drive nothing, go. So do the tree
  # buffers that the tree builder gave a lockup latch at its old place, when the latch was its leaf's only sink.
  set removed_buffers [dof_remove_unloaded_buffers [concat $old_si_nets $old_clock_nets]]

  # Record the new order
  set out [open $::env(DOF_BUILD)/scan_chains_tree.txt w]
  dict for {chain members} $ordered {
    foreach flop $members {
      puts $out "$chain [$flop getName]"
    }
  }
  close $out

  set pairs 0
  set shared 0
  dict for {chain members} $ordered {
    set previous ""
    foreach flop $members {
      if {$previous ne ""} {
        incr pairs
        if {[lindex $clock_path($previous) end] eq [lindex $clock_path($flop) end]} {
          incr shared
        }
      }
      set previous $flop
    }
  }
  puts [format "dof: scan chains in clock tree order: %d of %d neighbouring pairs on one leaf net" $shared $pairs]
  puts [format "dof: %d lockup latches (%d new, %d removed), %d unloaded buffers removed" \
    $latches $new_latches $removed_latches $removed_buffers]
  puts [format "dof: scan chains %.0f um long in placement order, %.0f um in tree order" \
    $length_before [dof_scan_length $ordered]]
}
