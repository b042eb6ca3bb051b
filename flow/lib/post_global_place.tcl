source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl

scan_stitch $::scan_chains

# port and repair buffers joined the design after the grid was built
global_connect
estimate_parasitics -placement
