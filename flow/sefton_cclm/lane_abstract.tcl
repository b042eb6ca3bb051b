source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(SDC_FILE)

# The model counts an input's driving cell into every arc, which the top would count again, so the ports
# are driven ideally here.
set_drive 0 [all_inputs]
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(LANE_ABSTRACT)/cclm_lane.lef
write_timing_model -scene slow -library_name cclm_lane $::env(LANE_ABSTRACT)/cclm_lane.lib

# Before its clock tree the lane's clock is one unbuffered net, and the model gives it an insertion delay of
# 12 to 18 ns. Its clock tree arcs are left out, so the top sees the lane's clock as ideal, like its own.
set handle [open $::env(LANE_ABSTRACT)/cclm_lane.lib]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![regexp {clock_tree_path} [join $group]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}

# The unbuffered clock net also gives the clock pin the load of every register (6.4 pF on the tall lane), which put
# 8.7 ns of latency on a lane hung from a leaf buffer of the top's tree. The routed lane presents the input of its
# root buffer, so the pin takes that of a BUFx12.
set root_load [get_property [lindex [get_lib_pins */BUFx12_ASAP7_75t_L/A] 0] capacitance]
set clock_pin [lsearch -regexp $kept {^\s*pin\("?clk"?\)}]
set load_line [lsearch -start $clock_pin -regexp $kept {^\s*capacitance\s*:}]
lset kept $load_line [regsub {:\s*[-0-9.eE+]+} [lindex $kept $load_line] ": $root_load"]

set handle [open $::env(LANE_ABSTRACT)/cclm_lane.lib w]
puts -nonewline $handle [join $kept "\n"]
close $handle
