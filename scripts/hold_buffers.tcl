# Hold buffers by the pin they delay

# Count each hold buffer once, under the first kind of pin that it feeds through further hold buffers, in the
# order of the list below
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc sink_kinds {net depth} {
  set kinds {}
  if {$depth > 64} {
    return {other}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      lappend kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_hold $inst]} {
      set kinds [concat $kinds [sink_kinds [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    } elseif {[$master isBlock]} {
      lappend kinds sram
    } elseif {[string match SDF* [$master getName]] && $pin == "SI"} {
      lappend kinds scan
    } elseif {[string match SDF* [$master getName]] && $pin == "D" && [string match {u_cfg_sync.cfg_pending*} [$inst getName]]} {
      lappend kinds capture
    } elseif {[string match SDF* [$master getName]] && $pin == "D"} {
      lappend kinds data
    } elseif {[string match ICG* [$master getName]]} {
      lappend kinds gate
    } else {
      lappend kinds other
    }
  }
  return $kinds
}

set order {sram scan capture data gate port other}
foreach kind $order {
  set count($kind) 0
}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set kinds [sink_kinds [[$inst findITerm Y] getNet] 0]
  set chosen other
  foreach kind $order {
    if {[lsearch $kinds $kind] >= 0} {
      set chosen $kind
      break
    }
  }
  incr count($chosen)
  incr total
}
foreach kind $order {
  puts [format "hold_buffers: %-8s %6d" $kind $count($kind)]
}
puts [format "hold_buffers: %-8s %6d" total $total]
