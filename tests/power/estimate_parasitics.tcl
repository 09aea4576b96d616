# Wire parasitics of the placed layout

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Estimate the wires from placement with the kit's layer values
source $::env(POWER_RC)
estimate_parasitics -placement -spef_file $::env(POWER_SPEF)
puts "power: wrote $::env(POWER_SPEF) from $::env(POWER_DEF)"
