source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LEVEL_DIR)/setup.tcl
read_db $::env(GATE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::failures {}
proc fail {message} {
  lappend ::failures $message
}

# every name in the constraints matches
with_output_to_variable sdc_log { read_sdc $::env(LEVEL_SDC) }
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    fail "constraint: $line"
  }
}

# every endpoint constrained
estimate_parasitics -placement
if {[sta::endpoint_count] == 0} {
  fail "timing: no endpoint found"
}
with_output_to_variable endpoint_log { check_setup -unconstrained_endpoints }
foreach line [split $endpoint_log \n] {
  if {[string trim $line] ne ""} {
    fail "timing: $line"
  }
}

# macros: a role each, fixed, inside the core, on the grid, turned only as their views allow, apart
if {[catch check_macro_roles message]} {
  fail "macro: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [block_macros]
foreach inst $macros {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro: $name is off the manufacturing grid"
  }
  if {[turned [$inst getOrient]] && ![$master getSymmetryR90]} {
    fail "macro: $name is turned, and its view allows no R90"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# supplies: every supply pin on its net, and both grids whole once the cells are legal
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
if {[catch detailed_placement message]} {
  fail "supply: the placement could not be legalized for the grid check: $message"
} else {
  write_db $::env(GATE_LEGAL_ODB)
}
foreach net {VDD VSS} {
  with_output_to_variable grid_log [list catch [list check_power_grid -net $net]]
  set whole 0
  foreach line [split $grid_log \n] {
    if {[regexp {PSM-0040} $line]} {
      set whole 1
    } elseif {[regexp {PSM-\d+} $line]} {
      fail "supply: $line"
    }
  }
  if {!$whole} {
    fail "supply: check_power_grid did not find $net whole"
  }
}

set report [open $::env(GATE_REPORT) w]
foreach message $::failures {
  puts $report $message
}
puts $report [expr {[llength $::failures] ? "gate: FAIL" : "gate: PASS"}]
close $report
puts "gate: [llength $::failures] failures, report in $::env(GATE_REPORT)"
