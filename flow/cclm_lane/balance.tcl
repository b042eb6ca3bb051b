proc balance_timing {} {
  read_sdc $::env(LEVEL_SDC)
  unset_case_analysis [get_ports scan_en]
  set_wire_rc -clock -layer $::clock_layer
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Groups at the leaves of clk: the registers behind each clock gate, and those that each ungated buffer drives
# itself. Every node of the tree above them is kept with its parent and its inputs, which are the buffer's or the
# gate's clock input, or the registers' own clock inputs where an ungated buffer drives more of the tree as well.
proc clock_groups {} {
  set groups {}
  set nodes {}
  set queue [list [list [get_nets clk] {} {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent path
    set direct {}
    set tree 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match BUF* $master]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {[llength $output]} {
          dict set nodes $name [list [list [sta::sta_to_db_pin $load]] $parent]
          lappend queue [list $output $name [concat $path [list $name]]]
        }
        set tree 1
      } elseif {[string match ICG* $master]} {
        set mean [register_mean [get_pins -of_objects $cell -filter "direction == output"]]
        if {$mean ne ""} {
          dict set nodes $name [list [list [sta::sta_to_db_pin $load]] $parent]
          dict set groups $name [list [concat $path [list $name]] $mean]
        }
        set tree 1
      } else {
        lappend direct $load
      }
    }
    set mean [pins_mean $direct]
    if {$mean eq ""} continue
    if {$tree || $parent eq ""} {
      set name "[get_full_name $net] registers"
      dict set nodes $name [list [lmap load $direct {sta::sta_to_db_pin $load}] $parent]
      dict set groups $name [list [concat $path [list $name]] $mean]
    } else {
      dict set groups $parent [list $path $mean]
    }
  }
  return [list $groups $nodes]
}

# The timer credits none of the clock port's own delay back on paths that part at the port, which the gated and
# the ungated trees do, although its early and late values differ by about 10 ps at the fast corner. One buffer at
# the pin ahead of both trees makes its output the point where they part.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set pin [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
delay_clock_loads $loads clock_root 1 [$pin xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]

# Every group is brought to the latest group's arrival at the slow corner, at both corners, by stages ahead of
# the tree's nodes. The stages that all groups below a node need stand ahead of that node, so that groups which
# share a branch share its delay too and the derating between them counts only what lies below the branch. A
# clock gate's stages stand ahead of the gate, so that the gate's clock comes with its registers. The target
# stays that of the first round, and the second round adds to the groups that the first left a stage or more
# early, since the chains' wire is not known before.
set ::clock_tree_built 1
balance_timing
set added 0
for {set round 0} {$round < 2} {incr round} {
  lassign [clock_groups] groups nodes
  if {$round == 0} {
    lassign [latest_group $groups] latest target
  }
  set need {}
  set errors {}
  dict for {group entry} $groups {
    lassign $entry path mean
    set gap [lmap time $mean goal $target {expr {$goal - $time}}]
    set stages [gap_stages $gap]
    lappend errors [expr {$stages * $::delay_stage_ps - [lindex $gap 0]}] [expr {$stages * $::fast_stage_ps - [lindex $gap 1]}]
    foreach node $path {
      if {![dict exists $need $node] || $stages < [dict get $need $node]} {
        dict set need $node $stages
      }
    }
  }
  set count 0
  set stages_added 0
  dict for {node entry} $nodes {
    if {![dict exists $need $node]} continue
    lassign $entry inputs parent
    set stages [expr {[dict get $need $node] - ($parent eq "" ? 0 : [dict get $need $parent])}]
    if {$stages <= 0} continue
    set name clock_balance_${round}_$count
    if {[llength $inputs] == 1} {
      incr stages_added [delay_clock_input [lindex $inputs 0] $name $stages]
    } else {
      set driver [lindex [pins_of [driver_of [[lindex $inputs 0] getNet]] output] 0]
      incr stages_added [delay_clock_loads $inputs $name $stages {*}[centre $driver]]
    }
    incr count
  }
  incr added $stages_added
  puts [format "clock: round %d, %d groups, target %.1f ps slow and %.1f ps fast (%s), %d buffers ahead of %d nodes, expected within %.1f to %.1f ps" \
    $round [dict size $groups] {*}$target $latest $stages_added $count [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  if {!$stages_added} break
  detailed_placement
  global_connect
  balance_timing
}

# spread of the registers' arrivals
set times {}
set fast_times {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set time [clock_arrival $pin]
  if {$time ne ""} {
    lappend times [lindex $time 0]
    lappend fast_times [lindex $time 1]
  }
}
set count [llength $times]
foreach corner {slow fast} list [list [lsort -real $times] [lsort -real $fast_times]] {
  puts [format "clock: %s corner, registers %.1f to %.1f ps, 90%% within %.1f to %.1f ps, %d buffers added" $corner \
    [lindex $list 0] [lindex $list end] [lindex $list [expr {$count / 20}]] [lindex $list [expr {$count - 1 - $count / 20}]] $added]
}
