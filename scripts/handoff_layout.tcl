# Hand-off netlists, abstract and parasitics

set out $::env(HANDOFF_OUT)
set top $::env(HANDOFF_TOP)
proc step {text} { puts "handoff: $text"; flush stdout }

foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $top} { error "the DEF holds [$block getName], not $top" }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Physical-only masters: those without any signal pin (fill, tap and decap cells)
set used {}
foreach inst [$block getInsts] { dict incr used [[$inst getMaster] getName] }
set physical {}
dict for {name count} $used {
  set master [[ord::get_db] findMaster $name]
  set signals 0
  foreach term [$master getMTerms] { incr signals [expr {[$term getSigType] ni {POWER GROUND}}] }
  if {!$signals} { lappend physical $name }
}
step "[llength [$block getInsts]] instances, [llength $physical] physical-only masters: [lsort $physical]"

# Netlists, written before extraction, which drops the router's patches from the database
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd $out/${top}_physical.v
step "wrote $top.v and ${top}_physical.v (with supplies)"

# Abstract LEF. The layers up to M7 (and the cells' implant layers) are obstructed over the whole block. M8 and
# M9 carry the supply straps only, so their obstructions are left out and every strap of VDD and VSS on them
# becomes a shape of the supply's pin: the chip joins the grid on either layer.
write_abstract_lef -bloat_occupied_layers $out/$top.lef.raw
set strap_layers {M8 M9}
proc merged {rects} {
  # Join rectangles that lie on one track and touch or overlap along it
  set result {}
  foreach axis {x y} {
    set groups {}
    foreach r $rects {
      lassign $r x1 y1 x2 y2
      if {$axis eq "x"} { dict lappend groups [list $y1 $y2] [list $x1 $x2] } else { dict lappend groups [list $x1 $x2] [list $y1 $y2] }
    }
    set rects {}
    dict for {across spans} $groups {
      set spans [lsort -integer -index 0 $spans]
      set current [lindex $spans 0]
      foreach span [lrange $spans 1 end] {
        if {[lindex $span 0] <= [lindex $current 1]} {
          lset current 1 [expr {max([lindex $current 1], [lindex $span 1])}]
        } else {
          lappend rects [expr {$axis eq "x" ? [list [lindex $current 0] [lindex $across 0] [lindex $current 1] [lindex $across 1]] : [list [lindex $across 0] [lindex $current 0] [lindex $across 1] [lindex $current 1]]}]
          set current $span
        }
      }
      lappend rects [expr {$axis eq "x" ? [list [lindex $current 0] [lindex $across 0] [lindex $current 1] [lindex $across 1]] : [list [lindex $across 0] [lindex $current 0] [lindex $across 1] [lindex $current 1]]}]
    }
  }
  # By track, bottom to top and left to right
  return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $rects]]]
}
set supply_ports {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $strap_layers} continue
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set text ""
  foreach layer $strap_layers {
    if {![dict exists $shapes $layer]} { error "[$net getName] has no strap on $layer" }
    append text "      LAYER $layer ;\n"
    set rects [merged [dict get $shapes $layer]]
    foreach r $rects {
      append text "        RECT [join [lmap v $r { format %.3f [expr {double($v) / $dbu}] }] { }] ;\n"
    }
    step "[$net getName]: [llength $rects] straps on $layer"
  }
  dict set supply_ports [$net getName] $text
}
set in [open $out/$top.lef.raw]
set lef [read $in]
close $in
file delete $out/$top.lef.raw
set written ""
set state body
set obs_layer ""
foreach line [split [string trimright $lef \n] \n] {
  if {$state eq "body" && [regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $supply_ports $pin]} {
    set state supply
    append written "$line\n"
    continue
  }
  if {$state eq "supply"} {
    # Keep the pin's header, and put the straps in place of its own port
    if {[regexp {^    PORT} $line]} {
      append written "$line\n[dict get $supply_ports $pin]"
      set state port
      continue
    }
    append written "$line\n"
    continue
  }
  if {$state eq "port"} {
    if {[regexp {^    END$} $line]} { append written "$line\n"; set state body }
    continue
  }
  if {$state eq "body" && [regexp {^  OBS} $line]} { set state obs; append written "$line\n"; continue }
  if {$state eq "obs"} {
    if {[regexp {^    LAYER (\S+) ;} $line -> obs_layer]} {
      if {$obs_layer ni $strap_layers} { append written "$line\n" }
      continue
    }
    if {[regexp {^  END} $line]} { set state body; append written "$line\n"; continue }
    if {$obs_layer ni $strap_layers} { append written "$line\n" }
    continue
  }
  append written "$line\n"
}
if {[dict size $supply_ports] != 2} { error "expected VDD and VSS, found [dict keys $supply_ports]" }
set file [open $out/$top.lef w]
puts -nonewline $file $written
close $file
step "wrote $top.lef"

# Parasitics: the kit has one set of extraction rules, which serves the slow and the fast corner alike. Cut
# resistances come from the kit's set_layer_rc file (kilo-ohms there, ohms in the database).
set rc [open $::env(HANDOFF_RC)]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/$top.spef
step "wrote $top.spef"
