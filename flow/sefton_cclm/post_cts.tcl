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

# Hops and stacked stages that meet a gap at both corners. A stacked stage is gate delay alone, which at the fast
# corner is 0.6 of the slow one, while a hop adds wire, whose delay is the same at both. A chain of stacked stages
# alone that meets the slow corner therefore comes early at the fast one, by 46 ps on the band's 25 stages.
proc chain_mix {gap hop} {
  lassign $gap slow fast
  lassign $hop hop_slow hop_fast
  set stacked_slow $::delay_stage_ps
  set stacked_fast $::fast_stage_ps
  set determinant [expr {$hop_slow * $stacked_fast - $stacked_slow * $hop_fast}]
  set hops [expr {($slow * $stacked_fast - $stacked_slow * $fast) / $determinant}]
  set stages [expr {($hop_slow * $fast - $hop_fast * $slow) / $determinant}]
  if {$hops < 0} {
    set hops 0
    set stages [expr {($slow * $stacked_slow + $fast * $stacked_fast) / ($stacked_slow ** 2 + $stacked_fast ** 2)}]
  } elseif {$stages < 0} {
    set stages 0
    set hops [expr {($slow * $hop_slow + $fast * $hop_fast) / ($hop_slow ** 2 + $hop_fast ** 2)}]
  }

  # For the whole hops on either side of the solution, the stages that then fit both corners best, and of those
  # pairs the one with the least error. Each rounded on its own, 0.44 hops and 2.19 stages gave 0 and 2 and left
  # aclk 39 ps before clk (top-32).
  set best {}
  foreach whole_hops [list [expr {floor($hops)}] [expr {ceil($hops)}]] {
    set rest_slow [expr {$slow - $whole_hops * $hop_slow}]
    set rest_fast [expr {$fast - $whole_hops * $hop_fast}]
    set fit [expr {($rest_slow * $stacked_slow + $rest_fast * $stacked_fast) / ($stacked_slow ** 2 + $stacked_fast ** 2)}]
    foreach whole_stages [list [expr {floor($fit)}] [expr {ceil($fit)}]] {
      set pair [list [expr {min(30, max(0, int($whole_hops)))}] [expr {min(60, max(0, int($whole_stages)))}]]
      lassign $pair h n
      set error [expr {($h * $hop_slow + $n * $stacked_slow - $slow) ** 2 + ($h * $hop_fast + $n * $stacked_fast - $fast) ** 2}]
      if {![llength $best] || $error < $best_error} {
        set best $pair
        set best_error $error
      }
    }
  }
  return $best
}

# A chain ahead of one clock input: hops back and forth along one axis across the input's location, then
# stacked stages where the last hop ends, two rows apart in a column above and below that point. Stacked at one
# point, the chains at the clock pins put about 35 buffers that switch on every edge into a few sites of the first
# rows, and VDD dropped 4.57% there (top-23).
set ::stack_step [dbu 0.54]
proc stack_offset {index} {
  if {$index <= 0} {
    return 0
  }
  return [expr {($index % 2 ? 1 : -1) * (($index + 1) / 2) * $::stack_step}]
}
proc delay_clock_mix {iterm name hops stages length axis} {
  if {$hops + $stages <= 0} {
    return 0
  }
  set net [$iterm getNet]
  lassign [centre $iterm] x y
  set side -1
  for {set stage 0} {$stage < $hops + $stages} {incr stage} {
    if {$stage <= $hops} {
      set offset [expr {$hops ? $side * $length / 2 : 0}]
      set side [expr {-$side}]
    }
    set rise [stack_offset [expr {$stage - $hops}]]
    set at [expr {$axis eq "x" ? [list [expr {$x + $offset}] [expr {$y + $rise}]] : [list $x [expr {$y + $offset + $rise}]]}]
    set net [add_clock_buffer ${name}_$stage $net {*}[lmap value $at {expr {round($value)}}]]
  }
  $iterm disconnect
  $iterm connect $net
  return [expr {$hops + $stages}]
}

# A chain ahead of a clock input that several groups share, for the least gap among them, taken off the gaps of
# all of them. Returns its buffers, hops and stacked stages, and that group.
proc shared_chain {gaps_name input name members axis hop_ps} {
  upvar 1 $gaps_name gaps
  set least [lindex [lsort -real -index 1 [lmap group $members {list $group [lindex [dict get $gaps $group] 0]}]] 0 0]
  set gap [dict get $gaps $least]
  lassign [chain_mix $gap $hop_ps] hops stages

  # A member can take more stages of its own but never fewer, so the chain passes the least gap by half a stage at
  # most at the slow corner. A whole hop past it left the south input groups 16 ps after their goal (top-32).
  set limit [expr {[lindex $gap 0] + $::delay_stage_ps / 2}]
  while {$hops + $stages > 0 && $hops * [lindex $hop_ps 0] + $stages * $::delay_stage_ps > $limit} {
    if {$stages > 0} {
      incr stages -1
    } else {
      incr hops -1
      set stages [expr {max(0, int(([lindex $gap 0] - $hops * [lindex $hop_ps 0]) / $::delay_stage_ps))}]
    }
  }
  set added [delay_clock_mix $input $name $hops $stages [dbu 100.0] $axis]
  set delay [lmap hop $hop_ps stage [list $::delay_stage_ps $::fast_stage_ps] {expr {$hops * $hop + $stages * $stage}}]
  foreach group $members {
    dict set gaps $group [lmap gap [dict get $gaps $group] part $delay {expr {$gap - $part}}]
  }
  return [list $added $hops $stages $least]
}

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

# Insertion delay of the lane at one corner, midway between the shortest and the longest clock path of the view
# that the flow reads for that corner. The placed lane's views have an ideal clock and no such arcs, so the
# lane's registers then take its pin's arrival.
proc lane_insertion {corner} {
  set files $::env([string toupper $corner]_LIB_FILES)
  set view [lsearch -inline -glob $files */cclm_lane*.lib]
  if {$view eq ""} {
    error "clock: no lane view among the $corner libraries"
  }
  set handle [open $view]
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
  puts [format "clock: lane view %s, clock tree path %s ps" [file tail $view] [join $values " to "]]
  return [mean_of $values]
}

# the region's tap and the clock gate above a group's input, NULL where there is none, as for a lane
proc clock_parents {iterm} {
  set gate NULL
  set inst [$iterm getInst]
  while {$inst ne "NULL"} {
    if {[string match clock_tap_* [$inst getName]]} {
      return [list $inst $gate]
    }
    set input A
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input CLK
      if {$gate eq "NULL"} {
        set gate $inst
      }
    }
    set inst [driver_of [[$inst findITerm $input] getNet]]
  }
  return [list NULL $gate]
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

# The top's taps leave the lanes' trunk for a copy of it, fed from the trunk's first buffer through one chain that
# every top group shares, so that a path between two top groups parts below that chain and is derated only on what
# the two do not share. With one trunk they parted at its first buffer (top-19, 5,556 hold endpoints, 2,483 after).
set top_nets {}
set input [[[$block findInst clock_trunk_0] findITerm Y] getNet]
for {set stage 0} {[$block findInst clock_trunk_$stage] ne "NULL"} {incr stage} {
  set original [$block findInst clock_trunk_$stage]
  set input [add_clock_buffer clock_top_trunk_$stage $input {*}[$original getLocation]]
  [$block findInst clock_top_trunk_$stage] swapMaster [$original getMaster]
  dict set top_nets [[[$original findITerm Y] getNet] getName] $input
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} continue
  set iterm [$inst findITerm A]
  set name [[$iterm getNet] getName]
  if {![dict exists $top_nets $name]} {
    error "clock: tap [$inst getName] hangs on $name, not on a trunk buffer"
  }
  $iterm disconnect
  $iterm connect [dict get $top_nets $name]
  incr moved
}
puts "clock: $moved taps on a top trunk of [dict size $top_nets] buffers beside the lanes' trunk"
detailed_placement
global_connect

# the clock branch above a register, through buffers and clock gates
proc branch_above {register} {
  set iterm [$register findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    if {[string match clock_branch_* [$driver getName]]} {
      return [string range [$driver getName] 13 end]
    }
    set iterm [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  }
  return ""
}

# Every group of registers is brought to the latest one's arrival: the registers under each branch buffer, of a
# region's tap or of a clock gate, and each lane's registers, which follow its pin by the lane's insertion delay.
# Branches, not taps or gates, are the groups, because a clock gate of a north lane's queue has registers on
# both sides of the memory, under a branch each. Each group gets a chain ahead of its branch or lane buffer, and
# a second round corrects what the first left.
set ::clock_tree_built 1
clock_tree_timing
set insertion [list [lane_insertion slow] [lane_insertion fast]]
puts [format "clock: lane insertion delay %.1f ps slow, %.1f ps fast" {*}$insertion]

# Registers that take a data input's beat have no hold margin but the data path from the pin, because the input's
# earliest change counts from the tree's mean arrival and their own clock is derated late. Their groups therefore
# aim half a stage before the mean that the chains are expected to give, not at the latest group, and take no
# stage of their own past that aim. Aimed at the latest, the chroma input's skid registers
# came 20 ps after the mean, and the hold cells that repair put on the pins took the setup of the stream's output
# registers to -3.1 ps (top-31).
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk|aclk|rst_n|axi_rst_n|scan_en|scan_in)} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set input_groups {}
foreach end [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set group [branch_above [sta::sta_to_db_inst [[$end pin] instance]]]
  if {$group ne "" && $group ni $input_groups} {
    lappend input_groups $group
  }
}
set register_groups {}
foreach pin [sta::all_registers -clock_pins] {
  set group [branch_above [sta::sta_to_db_inst [$pin instance]]]
  lappend register_groups $pin $group
}
puts "clock: [llength $input_groups] groups take data inputs: [lsort $input_groups]"

# The clk registers' mean arrival once every group has reached its goal, with the input groups half a stage before it.
proc expected_mean {groups goals_name register_groups input_groups} {
  upvar 1 $goals_name goals
  set mean {0 0}
  for {set pass 0} {$pass < 4} {incr pass} {
    set slow {}
    set fast {}
    foreach {pin group} $register_groups {
      set time [clock_arrival $pin]
      if {$time eq ""} continue
      if {$group ne "" && [dict exists $goals $group]} {
        set time [lmap value $time goal [dict get $goals $group] current [lindex [dict get $groups $group] 1] {
          expr {$value + max(0.0, $goal - $current)}}]
      }
      lappend slow [lindex $time 0]
      lappend fast [lindex $time 1]
    }
    set mean [list [mean_of $slow] [mean_of $fast]]
    foreach group $input_groups {
      if {[dict exists $goals $group]} {
        dict set goals $group [list [expr {[lindex $mean 0] - $::delay_stage_ps / 2}] [expr {[lindex $mean 1] - $::fast_stage_ps / 2}]]
      }
    }
  }
  return $mean
}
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
    dict set groups $lane [list $input [list [expr {$slow + [lindex $insertion 0]}] [expr {$fast + [lindex $insertion 1]}]]]
  }

  # The latest group at the slow corner is the target at both. A group that the first round brought past the
  # target sets it for the second, because the chains' wire to and from the hops is not known before.
  lassign [latest_group $groups] latest target
  # The first round aims 40 ps short, since the second can only add delay. Aimed at the whole gap, the band's
  # chains passed the target by 52 and 86 ps (top-19, top-20), and every other group followed them. Input groups
  # aim 80 ps short, because one that ends late stays late: the band's passed its aim by 40 ps (top-32).
  set short [expr {$round ? 0.0 : 40.0}]
  set goals {}
  dict for {group entry} $groups {
    dict set goals $group $target
  }
  set mean [expected_mean $groups goals $register_groups $input_groups]
  puts [format "clock: round %d, input groups aim half a stage before the expected mean %.1f ps slow and %.1f ps fast" \
    $round {*}$mean]
  set gaps {}
  dict for {group entry} $groups {
    set group_short [expr {$group in $input_groups ? 2 * $short : $short}]
    dict set gaps $group [lmap time [lindex $entry 1] goal [dict get $goals $group] {expr {$goal - $time - $group_short}}]
  }

  # The delay that every group of a tap shares stands ahead of the tap, in hops and stacked stages that meet
  # both corners for the tap's latest group. What a clock gate's groups still share stands ahead of the gate,
  # so that the gate's clock comes with its registers and its enable gets their cycle.
  set added 0
  set taps {}
  set gates {}
  dict for {group entry} $groups {
    lassign [clock_parents [lindex $entry 0]] tap gate
    if {$tap ne "NULL"} {
      dict lappend taps [$tap getName] $group
    }
    if {$gate ne "NULL"} {
      dict lappend gates [$gate getName] $group
    }
  }
  set tap_hop_ps {56.8 38.9}

  # the delay that every top group still needs stands ahead of the top trunk, in the first round
  if {$round == 0} {
    set input [[$block findInst clock_top_trunk_0] findITerm A]
    lassign [shared_chain gaps $input clock_align_top [concat {*}[dict values $taps]] x $tap_hop_ps] count hops stages least
    incr added $count
    puts [format "clock: 0 top trunk, %d hops and %2d stages ahead of it for %s" $hops $stages $least]
  }
  dict for {name members} $taps {
    set axis [expr {[string match *band* $name] ? "x" : "y"}]
    set input [[$block findInst $name] findITerm A]
    lassign [shared_chain gaps $input clock_align_${name}_$round $members $axis $tap_hop_ps] count hops stages
    incr added $count
    if {$hops + $stages} {
      puts [format "clock: %d %-26s %d hops and %2d stages ahead of the tap" $round $name $hops $stages]
    }
  }
  set gate_count 0
  dict for {name members} $gates {
    set stages [tcl::mathfunc::min {*}[lmap group $members {gap_stages [dict get $gaps $group]}]]
    set input [[$block findInst $name] findITerm CLK]
    incr added [delay_clock_input $input clock_gate_align_${gate_count}_$round $stages]
    foreach group $members {
      dict set gaps $group [lmap gap [dict get $gaps $group] stage [list $::delay_stage_ps $::fast_stage_ps] {
        expr {$gap - $stages * $stage}}]
    }
    incr gate_count
  }

  # an input group takes the whole stages below its gap, never one past it
  set errors {}
  dict for {group entry} $groups {
    set gap [dict get $gaps $group]
    set stages [gap_stages $gap]
    if {$group in $input_groups} {
      set stages [expr {max(0, int(([lindex $gap 0] * $::delay_stage_ps + [lindex $gap 1] * $::fast_stage_ps) /
        ($::delay_stage_ps ** 2 + $::fast_stage_ps ** 2)))}]
    }
    incr added [delay_clock_input [lindex $entry 0] clock_align_${group}_$round $stages]
    lappend errors [expr {$stages * $::delay_stage_ps - [lindex $gap 0]}] [expr {$stages * $::fast_stage_ps - [lindex $gap 1]}]
    if {![string match gate* $group] || $stages > 4} {
      puts [format "clock: %d %-14s %6.1f ps slow, %6.1f ps fast, %2d stages of its own" $round $group \
        {*}[lindex $entry 1] $stages]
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

# aclk has its own pin and a tree of 88 registers, far shallower than that of clk, although the two are timed as
# one synchronous pair, so a chain at the aclk pin brings its mean arrival to that of clk at both corners.
# Much of the delay of clk is wire, so the chain mixes stacked stages with hops of 140 um across the band (78 ps
# slow and 56 ps fast each), in the numbers that meet both corners. Two more rounds correct what the one before
# left, but they can only add delay, so the first aims 40 ps short. Aimed at the whole gap, the first round's chain
# of 5 hops and 18 stages left aclk 65.4 ps after clk at the slow corner and 63.5 ps at the fast one (run top-17),
# and with a second round alone a single hop of the second left aclk 59 ps before clk (top-32).
set aim_short_ps 40.0
set hop_length [dbu 140.0]
set aclk_hop_ps {77.5 55.6}
set net [[$block findBTerm aclk] getNet]
set pin [lindex [[lindex [[$block findBTerm aclk] getBPins] 0] getBoxes] 0]
set y [expr {[$pin yMin] + [dbu 1.0]}]
set count 0
for {set round 0} {$round < 3} {incr round} {
  set gap [lmap corner {slow fast} {expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival aclk $corner]}}]
  set aim [lmap value $gap {expr {$round ? $value : $value - $aim_short_ps}}]
  lassign [chain_mix $aim $aclk_hop_ps] hops stages
  puts [format "clock: %d aclk %.1f ps slow, %.1f ps fast before clk, %d hops and %d stacked stages" \
    $round {*}$gap $hops $stages]
  if {!$hops && !$stages} break
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  # The chain's last buffer drives the tree back at the pin, so after an odd number of hops that wire is a hop
  # too: the last hop of an odd count goes half the way. A whole one left aclk 63 ps after clk at SS (top-24).
  set x [$pin xMin]
  set direction [expr {$x > [[$block getDieArea] dx] / 2 ? -1 : 1}]
  for {set stage 0} {$stage < $hops + $stages} {incr stage} {
    set rise [expr {abs([stack_offset [expr {$stage - $hops}]])}]
    set net [add_clock_buffer aclk_delay_$count $net $x [expr {$y + $rise}]]
    if {$stage < $hops} {
      set step [expr {$stage == $hops - 1 && $hops % 2 ? $hop_length / 2 : $hop_length}]
      set x [expr {$x + $direction * $step}]
      set direction [expr {-$direction}]
    }
    incr count
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  detailed_placement
  global_connect
  clock_tree_timing
}

# A lockup latch opens on the falling edge, and a stacked BUFx12 takes about 4 ps more on a falling edge than on
# a rising one at SS, so below a register leaf the latches opened 92 to 117 ps after their registers' edge plus
# half a period (top-23). Each latch hangs on an ungated clock net within 80 um whose falling edge at SS, with the
# wire to the latch at 0.23 ps a micron, comes nearest the registers' mean rising arrival. A net takes two latches
# at most, because eight on one net moved its own registers by 10.6 ps (top-26).
set target [mean_clock_arrival clk slow]
set reach [dbu 80.0]
set wire_ps_per_dbu [expr {0.23 / [dbu 1.0]}]
set drivers {}
foreach inst [$block getInsts] {
  if {![string match clock_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  if {![ungated $inst clk]} continue
  set output [$inst findITerm Y]
  set time [lindex [clock_arrival [get_pins [$inst getName]/Y] fall] 0]
  if {$time ne ""} {
    lappend drivers [list [$output getNet] {*}[centre $output] $time]
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lassign [centre $clock_pin] x y
  set best ""
  foreach driver $drivers {
    lassign $driver net driver_x driver_y time
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > $reach || ([dict exists $taken $net] && [dict get $taken $net] >= 2)} continue
    set error [expr {abs($time + $distance * $wire_ps_per_dbu - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_time [expr {$time + $distance * $wire_ps_per_dbu}]
    }
  }
  if {$best eq "" || $best_error > 30.0} {
    error "clock: no ungated clock net within 80 um and 30 ps for [$inst getName]"
  }
  dict incr taken $best
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "clock: %s on %s, falling edge about %.1f ps at SS against %.1f ps" [$inst getName] [$best getName] \
    $best_time $target]
}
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
puts [format "clock: at the fast corner clk %.1f ps, aclk %.1f ps, clk registers %.1f to %.1f ps, 90%% within %.1f to %.1f ps" \
  [mean_clock_arrival clk fast] [mean_clock_arrival aclk fast] [lindex $fast_times 0] [lindex $fast_times end] \
  [lindex $fast_times [expr {$count / 20}]] [lindex $fast_times [expr {$count - 1 - $count / 20}]]]
dict for {lane input} $lane_inputs {
  lassign [clock_arrival [get_pins $lane/clk]] slow fast
  puts [format "clock: %s pin %.1f ps slow, %.1f ps fast, its registers' mean %.1f ps slow, %.1f ps fast" $lane \
    $slow $fast [expr {$slow + [lindex $insertion 0]}] [expr {$fast + [lindex $insertion 1]}]]
}

# chains 4 and 5 along the finished trees, whose long end links the global-route stage buffers
source $::env(FLOW_LIB)/scan.tcl
scan_restitch {clk aclk} $::scan_chains
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# Setup repair gets 300 iterations: the worst endpoints are clock gate enables and long paths across the memory,
# on which it stood still for over 1,800 iterations. Hold repair could reach its buffer limit (RSZ-0060) on the
# 13,000 scan inputs before the restitch, and the flow then goes on with the buffers that it placed.
if {[catch {repair_timing_helper -setup -max_iterations 300} message]} {
  puts "clock: repair stopped, $message"
}
if {[catch {repair_hold} message]} {
  puts "clock: hold repair stopped, $message"
}
detailed_placement
global_connect
check_placement -verbose
