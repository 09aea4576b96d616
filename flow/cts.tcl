# Clock tree settings

# Estimate clock wires on M5, whose resistance is well under the platform's clock figure
set_wire_rc -clock -layer M5

# Move every clock gate to SLVT, as the clock buffers are
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_(L|R)$} $name -> cell]} {
    $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "dof: $swapped clock gates moved to SLVT"
