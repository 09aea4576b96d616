# Pin placement stage output
source $::env(DOF_FLOW)/util.tcl

# Give the frozen pins the status that the pin placer gives, and save the stage's database again, so that the grade
# whose pins were frozen builds the same layout as before. The clock pin was always fixed.
if {$::env(DOF_PIN_FILE) ne ""} {
  set clock_port [dof_clock_port]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] ne $clock_port && [$bterm getSigType] ni {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus PLACED
      }
    }
  }
  write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
}
dof_write_stage 5_pins
