source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_OUTPUT)_repaired.odb
source $::env(FLOW_LIB)/eco.tcl

# every net that kept its pins keeps its wires
route_unrouted_nets -output_drc $::env(ECO_OUTPUT)_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT).odb
