# Hold buffers by the register or macro pin they delay

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Follow a hold buffer's output through further hold buffers to the pins it feeds
proc delayed_pins {net depth} {
  set pins {}
  if {$depth > 64} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      set pins [concat $pins [delayed_pins [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    } else {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Name each buffer's group by its first pin, without bit indices and synthesis's cell suffix
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set pin [lindex [delayed_pins [[$inst findITerm Y] getNet] 0] 0]
  regsub -all {\\?\[[0-9]+\\?\]} $pin {} group
  regsub {\$_.*} $group {} group
  if {$group == ""} {
    set group "(no pin)"
  }
  incr count($group)
}

# Print the groups, largest first
set groups {}
foreach group [array names count] {
  lappend groups [list $count($group) $group]
}
foreach entry [lsort -integer -decreasing -index 0 $groups] {
  puts [format "hold_buffer_registers: %5d %s" {*}$entry]
}
