# Clock tree settings
source $::env(DOF_FLOW)/util.tcl

set block [ord::get_db_block]

# Estimate leaf clock wires on M5, whose resistance is well under the platform's clock figure
set_wire_rc -clock -layer M5

# Size every clock gate for its own registers, so that a gate with a few dozen registers drives them without a
# buffer level of its own. The gates take the flavour DOF_CLOCK_GATE_VT. LVT leaks a sixth of SLVT; RVT would
# leak less again, but its slower gates made the gated registers up to 95 ps later than the SRAMs, which are fed
# from the gates' level of the tree. Spare gates, which clock nothing, keep their size and flavour.
set gate_tag [dof_vt_tag_of $::env(DOF_CLOCK_GATE_VT)]
set sized 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dof_vt_tag $name] eq "" || ![regexp {^ICGx[0-9]+$} [dof_vt_base $name]] || [dof_is_held $inst]} {
    continue
  }
  if {[$inst getName] == "u_cg_root.u_icg"} {
    $inst swapMaster [dof_find_master [dof_vt_name ICGx2 [dof_vt_tag_of SLVT]]]
    continue
  }
  set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  set drive [expr {$loads <= 8 ? 2 : $loads <= 20 ? 3 : $loads <= 32 ? 4 : 5}]
  $inst swapMaster [dof_find_master [dof_vt_name ICGx$drive $gate_tag]]
  incr sized
}
puts "dof: $sized clock gates moved to $::env(DOF_CLOCK_GATE_VT) and sized"

# Take the SRAM clock pins off the tree. The tree builder would give them a tree of their own,
# clocked apart from the registers, so they are hung on the register tree once it is built.
set ::dof_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::dof_macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "dof: [llength $::dof_macro_clocks] SRAM clock pins taken off the tree"
