source $::env(LEVEL_DIR)/setup.tcl
source $::env(LEVEL_DIR)/clock.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

# The flow leaves scan_en free, so that the shift paths get hold repair. Its setup to the scan and clock gate
# enables is cut here alone, because functional timing holds it at 0 and the shift clock has 10 ns.
proc clock_tree_timing {} {
  read_sdc $::env(LEVEL_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_layer
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# the sinks behind a clock pin, through the tree's buffers
proc clock_loads {pin} {
  set loads {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend queue [get_pins -of_objects $cell -filter "direction == output"]
      } else {
        lappend loads $load
      }
    }
  }
  return $loads
}

# arrival at the slow and the fast corner, in ps
proc clock_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow] || ![dict exists $found clk fast]} {
    return ""
  }
  return [list [expr {1e12 * [dict get $found clk slow]}] [expr {1e12 * [dict get $found clk fast]}]]
}

proc mean_of {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# mean arrival of the registers behind a clock pin at both corners
proc register_mean {pin} {
  set slow {}
  set fast {}
  foreach load [clock_loads $pin] {
    set time [clock_arrival $load]
    if {$time ne ""} {
      lappend slow [lindex $time 0]
      lappend fast [lindex $time 1]
    }
  }
  if {![llength $slow]} {
    return ""
  }
  return [list [mean_of $slow] [mean_of $fast]]
}

# Stages that bring a group to the target at both corners, by least squares. A stage costs 24 ps at the slow
# corner and 14 ps at the fast one, and the tree's loaded stages differ more between the corners than that.
proc align_stages {mean target} {
  set slow [expr {[lindex $target 0] - [lindex $mean 0]}]
  set fast [expr {[lindex $target 1] - [lindex $mean 1]}]
  set stages [expr {($slow * $::delay_stage_ps + $fast * $::fast_stage_ps) /
    ($::delay_stage_ps * $::delay_stage_ps + $::fast_stage_ps * $::fast_stage_ps)}]
  return [expr {max(0, round($stages))}]
}
set ::fast_stage_ps 14.0

proc gate_means {tap} {
  set means {}
  foreach load [clock_loads [get_pins $tap/Y]] {
    set gate [get_cells -of_objects $load]
    set mean [register_mean [get_pins -of_objects $gate -filter "direction == output"]]
    if {$mean ne ""} {
      dict set means [sta::sta_to_db_pin $load] $mean
    }
  }
  return $means
}

# Insertion delay of the lane at the slow corner, midway between its views' shortest and longest clock path.
# The placed lane's views have an ideal clock and no such arcs, so the lane's registers take its pin's arrival.
proc lane_insertion {} {
  set handle [open [file dirname $::env(LANE_LEF)]/cclm_lane.lib]
  set text [read $handle]
  close $handle
  set clock_pin [string first {pin("clk")} $text]
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    if {[regexp -start $clock_pin $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [mean_of $values]
}

# Each lane's clock pin gets a buffer of its own, fed from the trunk buffer nearest to it, so that the lane
# can be given its insertion delay ahead of the top's registers.
set block [ord::get_db_block]
set trunk {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    lappend trunk [list [$inst findITerm Y] {*}[centre [$inst findITerm Y]]]
  }
}
set lane_inputs {}
set memories {}
foreach inst [block_macros] {
  foreach {master pin} $::macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[[$inst getMaster] getName] ne $master || $iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    if {$master ne "cclm_lane"} {
      lappend memories $iterm
      continue
    }
    set lane [$inst getName]
    lassign [centre $iterm] x y
    set net [add_clock_buffer clock_lane_$lane [nearest_net $iterm $trunk] [expr {round($x)}] [expr {round($y)}]]
    $iterm connect $net
    dict set lane_inputs $lane [[$block findInst clock_lane_$lane] findITerm A]
  }
}
detailed_placement
global_connect

# Every group of registers is brought to the latest one's arrival: the registers under each branch buffer, of a
# region's tap or of a clock gate, and each lane's registers, which follow its pin by the lane's insertion delay.
# Branches, not taps or gates, are the groups, because a clock gate of a north lane's queue has registers on
# both sides of the memory, under a branch each. Each group gets a chain ahead of its branch or lane buffer, and
# a second round corrects what the first left.
set ::clock_tree_built 1
clock_tree_timing
set insertion [lane_insertion]
puts [format "clock: lane insertion delay %.1f ps" $insertion]
for {set round 0} {$round < 2} {incr round} {
  set groups {}
  foreach branch [get_cells -quiet clock_branch_*] {
    set name [get_full_name $branch]
    set mean [register_mean [get_pins $name/Y]]
    if {$mean ne ""} {
      dict set groups [string range $name 13 end] [list [[$block findInst $name] findITerm A] $mean]
    }
  }
  dict for {lane input} $lane_inputs {
    lassign [clock_arrival [get_pins clock_lane_$lane/Y]] slow fast
    dict set groups $lane [list $input [list [expr {$slow + $insertion}] [expr {$fast + $insertion}]]]
  }

  # the latest group at the slow corner is the target at both
  if {$round == 0} {
    set target {0 0}
    dict for {group entry} $groups {
      if {[lindex $entry 1 0] > [lindex $target 0]} {
        set target [lindex $entry 1]
        set latest $group
      }
    }
  }
  set added 0
  set errors {}
  dict for {group entry} $groups {
    lassign $entry input mean
    set stages [align_stages $mean $target]
    incr added [delay_clock_input $input clock_align_${group}_$round $stages]
    lappend errors [expr {[lindex $mean 0] + $stages * $::delay_stage_ps - [lindex $target 0]}] \
      [expr {[lindex $mean 1] + $stages * $::fast_stage_ps - [lindex $target 1]}]
    if {![string match gate* $group] || $stages > 8} {
      puts [format "clock: %d %-14s %6.1f ps slow, %6.1f ps fast, %2d stages" $round $group {*}$mean $stages]
    }
  }
  puts [format "clock: round %d, target %.1f ps slow and %.1f ps fast (%s), %d buffers, expected within %.1f to %.1f ps" \
    $round {*}$target $latest $added [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  if {!$added} break
  detailed_placement
  global_connect
  clock_tree_timing
}

# The memory hangs on the leaf buffer of the register tree nearest its clock pin.
proc drives_register {net} {
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal] && [regexp {^(SDFH|DFF|DLL)} [[[$sink getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]] || ![ungated $inst clk]} continue
  set output [lindex [pins_of $inst output] 0]
  if {[drives_register [$output getNet]]} {
    lappend leaves [list $output {*}[centre $output]]
  }
}
foreach iterm $memories {
  $iterm connect [nearest_net $iterm $leaves]
}
puts "clock: [llength $memories] memory clock pins on register leaves"
global_connect

# port budgets now count from the tree's mean arrival
clock_tree_timing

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
clock_tree_timing

# spread of the registers' arrivals
set times {}
set fast_times {}
foreach pin [sta::all_registers -clock_pins] {
  set time [clock_arrival $pin]
  if {$time ne ""} {
    lappend times [lindex $time 0]
    lappend fast_times [lindex $time 1]
  }
}
set fast_times [lsort -real $fast_times]
set times [lsort -real $times]
set count [llength $times]
puts [format "clock: mean arrival clk %.1f ps, aclk %.1f ps, clk registers %.1f to %.1f ps, 90%% within %.1f to %.1f ps" \
  [mean_clock_arrival clk slow] [mean_clock_arrival aclk slow] [lindex $times 0] [lindex $times end] \
  [lindex $times [expr {$count / 20}]] [lindex $times [expr {$count - 1 - $count / 20}]]]
puts [format "clock: at the fast corner clk registers %.1f to %.1f ps, 90%% within %.1f to %.1f ps" \
  [lindex $fast_times 0] [lindex $fast_times end] [lindex $fast_times [expr {$count / 20}]] \
  [lindex $fast_times [expr {$count - 1 - $count / 20}]]]
report_worst_slack -max
report_worst_slack -min

# Setup repair gets 300 iterations: the worst endpoints are clock gate enables and long paths across the memory,
# on which it stood still for over 1,800 iterations. Hold repair can reach its buffer limit (RSZ-0060) on the
# 13,000 scan inputs, and the flow then goes on with the buffers that it placed.
if {[catch {repair_timing_helper -max_iterations 300} message]} {
  puts "clock: repair stopped, $message"
}
detailed_placement
global_connect
check_placement -verbose
