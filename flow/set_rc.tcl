# Layer parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power-only layers the resistance of the extraction rules, because
# the platform leaves them without any and the drop analysis then stops.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
