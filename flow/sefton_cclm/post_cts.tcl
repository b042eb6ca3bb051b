source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

# Each region's tree starts at its tap, and the trunk reaches the taps one after another, so the earlier taps are
# delayed by a chain of buffers until every region's registers arrive with the latest region's.
proc region_mean {region} {
  set total 0.0
  set count 0
  foreach leaf [get_pins -quiet clkbuf_leaf_*_clock_tap_${region}*/Y] {
    foreach pin [lrange [get_pins -of_objects [get_nets -of_objects $leaf] -filter "direction == input"] 0 2] {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $found clk slow]} {
        set total [expr {$total + [dict get $found clk slow]}]
        incr count
      }
    }
  }
  if {!$count} {
    error "clock: no register arrival under the tap of $region"
  }
  return [expr {1e12 * $total / $count}]
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::clock_layer
estimate_parasitics -placement
report_worst_slack -max
set means {}
foreach {region top} $::clock_regions {
  dict set means $region [region_mean $region]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
set block [ord::get_db_block]
dict for {region mean} $means {
  set stages [expr {round(($latest - $mean) / $::delay_stage_ps)}]
  set input [[$block findInst clock_tap_$region] findITerm A]
  set net [$input getNet]
  lassign [centre $input] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_clock_buffer clock_align_${region}_$stage $net [expr {round($x)}] [expr {round($y)}]]
  }
  $input disconnect
  $input connect $net
  puts [format "clock: %s tap %.1f ps, %d buffers" $region $mean $stages]
}
detailed_placement
global_connect

# The memory and the lanes hang on the leaf buffer of the register tree nearest their clock pin. The builder's
# other leaves drive the clock gates, which arrive several hundred ps before the registers.
proc drives_register {net} {
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$sink getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst clk]} continue
  set output [lindex [pins_of $inst output] 0]
  if {[drives_register [$output getNet]]} {
    lappend leaves [list $output {*}[centre $output]]
  }
}
proc nearest_leaf {iterm leaves} {
  lassign [centre $iterm] x y
  set best {}
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $distance]
    }
  }
  return [[lindex $best 0] getNet]
}
foreach entry $::detached_clocks {
  set iterm [lindex $entry 0]
  $iterm connect [nearest_leaf $iterm $leaves]
}
puts "clock: [llength $::detached_clocks] memory and lane clock pins on register leaves"
global_connect

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $::clock_layer
estimate_parasitics -placement

# aclk has its own pin and a tree of 95 registers, far shallower than that of clk, although the two are timed as
# one synchronous pair. A chain of buffers at the aclk pin brings its mean arrival to that of clk.
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
set stages [expr {max(0, min(60, round($gap / $::delay_stage_ps)))}]
set net [[$block findBTerm aclk] getNet]
set sinks {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set pin [lindex [[lindex [[$block findBTerm aclk] getBPins] 0] getBoxes] 0]
set master [[ord::get_db] findMaster $::trunk_master]
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master aclk_delay_$stage]
  set next [odb::dbNet_create $block aclk_delay_$stage]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  set net $next
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $net
}
puts [format "clock: aclk %.1f ps before clk, %d buffers at its pin" $gap $stages]
detailed_placement
global_connect
read_sdc $::env(LEVEL_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
puts [format "clock: mean arrival clk %.1f ps, aclk %.1f ps" [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow]]

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
