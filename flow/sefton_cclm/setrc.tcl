source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves M8 and M9 without resistance, which stops the grid analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
