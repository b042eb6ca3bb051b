source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_OUTPUT)_repaired.odb
source $::env(FLOW_LIB)/eco.tcl

# Every net that kept its pins keeps its wires. The router stops after eight iterations: on lane-19 it was down to
# 2 violations after its fifth and spent 25 minutes on 60 more without a change, and what it leaves goes to the
# check session and the next pass.
route_unrouted_nets -output_drc $::env(ECO_OUTPUT)_drc.rpt -verbose 1 -droute_end_iter 8
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT).odb
