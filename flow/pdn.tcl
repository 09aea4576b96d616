# Power grid
source $::env(DOF_FLOW)/util.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bump columns on a 50 um grid centred on the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [dof_um [expr {[$core xMax] - [$core xMin]}]]
set core_height [dof_um [expr {[$core yMax] - [$core yMin]}]]
set ::dof_bump_pitch 50.0
set ::dof_bump_x0 [expr {fmod($core_width, $::dof_bump_pitch) / 2.0}]
set ::dof_bump_y0 [expr {fmod($core_height, $::dof_bump_pitch) / 2.0}]
if {$::dof_bump_x0 < 5.0} { set ::dof_bump_x0 [expr {$::dof_bump_x0 + $::dof_bump_pitch / 2.0}] }
if {$::dof_bump_y0 < 5.0} { set ::dof_bump_y0 [expr {$::dof_bump_y0 + $::dof_bump_pitch / 2.0}] }

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry power only, so their straps take about two thirds of each layer. The first grid, with 1.6 um
# straps a pair every 10 um on M8 and every 25 um on M9, dropped 3.3% at full load against 2.4%.
# The straps are as wide as the layers allow (2 um).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Put a VDD and a VSS strap on M9 every 6.25 um, starting under each bump column, so that every 20 um pad lies
# over three straps of its net
set m9_offset [expr {$::dof_bump_x0 - 1.0}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the via cuts as the rule deck wants above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid, dense on M5 to reach the M4 supply pins. The pitch keeps the last
# pair of either macro width at least 0.8 um off the pin edge. The halo is 1.9 um above and below the macros,
# under the 2 um row halo: at 2 um, the first row above the tile buffers had its lower rail 0.01 um inside it
# and got no vias to M5 over 49 um, which dropped 2.9% there at full load.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend rams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macro -macro -cells [lsort -unique $rams] -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 1.9 2.0 1.9}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.2
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
