# Memory clock pins are taken off the net before the tree is built, because the builder would give them a tree of
# their own that arrives apart from the registers; after it they hang on the nearest ungated leaf buffer.
proc detach_macro_clocks {pins} {
  set ::detached_clocks {}
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      set match 0
      foreach {master pin} $pins {
        if {[string match $master [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
          set match 1
        }
      }
      if {!$match} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend ::detached_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $::detached_clocks] memory clock pins off the tree"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pins_of {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a buffer fed from the root through buffers alone, with no clock gate on the way
proc ungated {buffer root} {
  while {$buffer ne "NULL"} {
    set input [[lindex [pins_of $buffer input] 0] getNet]
    if {[$input getName] eq $root} {
      return 1
    }
    set buffer [driver_of $input]
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# the net of the node nearest an instance pin, from a list of {iterm x y}, or NULL for an empty list
proc nearest_net {iterm nodes} {
  lassign [centre $iterm] x y
  set best {}
  foreach node $nodes {
    lassign $node output node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $output $distance]
    }
  }
  if {$best eq ""} {
    return NULL
  }
  return [[lindex $best 0] getNet]
}

# outputs of the tree's leaf buffers fed from the root without a clock gate
proc ungated_leaves {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated $inst $root]} continue
    set output [lindex [pins_of $inst output] 0]
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isInputSignal] && ![string match clkbuf* [[$sink getInst] getName]]} {
        lappend leaves [list $output {*}[centre $output]]
        break
      }
    }
  }
  return $leaves
}

proc attach_macro_clocks {} {
  set leaves [dict create]
  foreach entry $::detached_clocks {
    lassign $entry iterm root
    if {![dict exists $leaves $root]} {
      dict set leaves $root [ungated_leaves $root]
    }
    set net [nearest_net $iterm [dict get $leaves $root]]
    if {$net eq "NULL"} {
      error "clock: no ungated leaf buffer of $root for [[$iterm getInst] getName]"
    }
    $iterm connect $net
  }
  puts "clock: [llength $::detached_clocks] memory clock pins on leaf buffers"
}

# A BUFx12 driving the next delays the clock by about 24 ps at the slow corner and 14 ps at the fast one.
set ::clock_buffer_master BUFx12_ASAP7_75t_L
set ::delay_stage_ps 24.0
set ::fast_stage_ps 14.0

# Verilog keeps instances and nets in one name space, so the output net must not take the buffer's name.
proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer_master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# delay chain fed from the net of some clock inputs, stacked at one point for the legalizer to spread
proc delay_clock_loads {iterms name stages x y} {
  if {$stages <= 0} {
    return 0
  }
  set net [[lindex $iterms 0] getNet]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_clock_buffer ${name}_$stage $net [expr {round($x)}] [expr {round($y)}]]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $stages
}

proc delay_clock_input {iterm name stages} {
  return [delay_clock_loads [list $iterm] $name $stages {*}[centre $iterm]]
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

# arrival of a clock edge at the slow and the fast corner, in ps
proc clock_arrival {pin {edge rise}} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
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

# mean arrival of some clock pins at both corners
proc pins_mean {pins} {
  set slow {}
  set fast {}
  foreach pin $pins {
    set time [clock_arrival $pin]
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

# mean arrival of the registers behind a clock pin at both corners
proc register_mean {pin} {
  return [pins_mean [clock_loads $pin]]
}

# the group that arrives last at the slow corner, and its arrival at both corners, from groups of {input {slow fast}}
proc latest_group {groups} {
  set latest ""
  set target {0 0}
  dict for {group entry} $groups {
    if {[lindex $entry 1 0] > [lindex $target 0]} {
      set target [lindex $entry 1]
      set latest $group
    }
  }
  return [list $latest $target]
}

# Stages that bring a group to the target at both corners, by least squares. A stage costs 24 ps at the slow
# corner and 14 ps at the fast one, and the tree's loaded stages differ more between the corners than that.
proc gap_stages {gap} {
  lassign $gap slow fast
  set stages [expr {($slow * $::delay_stage_ps + $fast * $::fast_stage_ps) /
    ($::delay_stage_ps * $::delay_stage_ps + $::fast_stage_ps * $::fast_stage_ps)}]
  return [expr {max(0, round($stages))}]
}
