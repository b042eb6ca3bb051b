# M2 and M3 took 440 of 576 mm of wire and nearly all of the router's 30,654 first-pass violations while M4 to M6
# stood at 16% or less (run lane-11), so global routing sees less of the lower layers and sends long nets up
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M6 0.15

# Slew on the scan links that the restitch after the tree left long, where a chain starts or ends far from its
# port. repair_design crashed when it ran in the tree stage after the netlist edits there, so it runs here on the
# freshly loaded database.
source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $::clock_layer
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
