source [file join [file dirname [info script]] .. lib util.tcl]
set platform $::env(PLATFORM_DIR)
foreach vt {L R SL} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
    SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT] $group]
  }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# taps and fill have no timing view, so cells without a signal pin stay out of the netlist
foreach inst [$block getInsts] {
  set signal 0
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
  }
}
# a database built before the flow named the nets of its clock buffers and lockup latches apart (top-15) has such nets
rename_instance_named_nets $block
write_verilog $::env(FLAT_NETLIST)

# a database with signal wires is routed, and so has its clock tree
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# outline of the lane, or of the lane view that the top was placed on
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set size [format "%.3f x %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "cclm_lane"} {
    set size [format "%.3f x %.3f" [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    break
  }
}

set stream [open $::env(FLAT_KIND) w]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLAT_SPEF)
  puts $stream "routed\textracted from the routed database $::env(FLAT_ODB)\t$size"
} else {
  source $::env(FLAT_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  puts $stream "placed\tplacement estimates from $::env(FLAT_ODB), not extracted\t$size"
}
close $stream
