# Layout picture
source [file dirname [info script]]/read_views.tcl

# Leave the power grid out, since it hides the cells at this scale
set source [open $::env(DOF_DEF)]
set text [read $source]
close $source
regsub {\nSPECIALNETS .*?\nEND SPECIALNETS} $text "" text

# Leave out the supply pins too, since they are the M9 straps
set supply_pins [regsub -all {\n\s*- (VDD|VSS) [^;]*;} $text "" text]
regexp {\nPINS (\d+) ;} $text -> pin_count
regsub {\nPINS \d+ ;} $text "\nPINS [expr {$pin_count - $supply_pins}] ;" text
set picture_def [file rootname $::env(DOF_IMAGE)]_cells.def
set copy [open $picture_def w]
puts -nonewline $copy $text
close $copy
read_def $picture_def
file delete $picture_def

save_image -resolution 0.25 $::env(DOF_IMAGE)
puts "dof: wrote $::env(DOF_IMAGE)"
