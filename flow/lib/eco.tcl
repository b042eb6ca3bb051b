# The routed block's constraints against its extracted wires, shift paths included. scan_en changes only in shift
# at 10 ns, so its setup at the functional period is no real path, and its hold is timed. The parasitics are read
# again after the constraints, because the loads that the SDC sets are timed wrongly until they are.
proc read_routed_constraints {spef} {
  set ::clock_tree_built 1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(LEVEL_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

# Slew limits of the repair and of the check after the route. Sign-off holds clock pins to 60 ps at TT, and a
# session that times SS and FF only holds them to 60 ps at SS, the larger. Its data limit is 320 ps, and the
# drivers past 290 ps take the next drive of their cell.
set eco_clock_slew_ps 60.0
set eco_data_slew_ps 290.0

# The repaired database for the route session, and the report of the figures before the round, one line each. A
# round without edits passes as it stands.
proc write_repair {lines edits} {
  write_db $::env(ECO_OUTPUT)_repaired.odb
  set report [open $::env(ECO_OUTPUT).rpt w]
  foreach line $lines {
    puts $report $line
  }
  puts $report "edits $edits"
  if {!$edits} {
    puts $report "eco: PASS"
  }
  close $report
}

# A master's layout without its threshold flavour: the kit's L, R and SL cells differ only in their implant
# layer, so a swap between them leaves every pin shape where it was.
proc footprint {master} {
  regsub {_(L|R|SL)$} [$master getName] {} name
  return $name
}

# pins of every signal net, with the place and footprint of each instance on it
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [footprint [$inst getMaster]]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# the footprint of every placed instance, by name
proc instance_footprints {} {
  set footprints [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set footprints [$inst getName] [footprint [$inst getMaster]]
  }
  return $footprints
}

# Legalizes the round's new and resized cells alone: instances that kept their footprint are locked while the
# detailed placer runs, so that their neighbours' wires stay, and placed again after it.
proc legalize_new_cells {footprints_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $footprints_before $name]
        || [dict get $footprints_before $name] ne [footprint [$inst getMaster]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  try {
    detailed_placement
  } finally {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
}

# The markers of a report of the router's checker that sign-off's routing check counts, with their signal nets:
# those that name two nets, and shorts between a net and a cell, each marker once. A marker that names one net only
# is not counted by sign-off (lane-17: 1,510 markers in the checker's report, 93 at sign-off), but top-33's
# sign-off failed on a short on M2 between a net and a lockup latch that the round's check had not counted. Strips
# that overlap report a marker twice. The report writes each name as the database holds it, escapes included.
proc routing_markers {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [dict create]
  foreach marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set sources [lsort -unique [lmap {-> name} [regexp -all -inline {net:(\S+)} $marker] {set name}]]
    set short_to_cell [expr {[string match "Short*" [string trim $marker]] && [regexp {inst:\S+} $marker]}]
    if {[llength $sources] >= 2 || ([llength $sources] == 1 && $short_to_cell)} {
      dict set markers [string trim [string map {"\n" " " "\t" " "} $marker]] $sources
    }
  }
  return $markers
}

# The signal nets of those markers, to route again. Where a marker names a clock net beside another, the other
# goes alone, since a clock net routed again moves the clock's arrival at every sink of its leaf.
proc violation_nets {report} {
  set block [ord::get_db_block]
  set names {}
  foreach sources [dict values [routing_markers $report]] {
    set sources [lmap name $sources {expr {$name in {VDD VSS} ? [continue] : $name}}]
    set signals [lmap name $sources {
      set net [$block findNet $name]
      expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? [continue] : $name}
    }]
    foreach name [expr {[llength $signals] ? $signals : $sources}] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# A net whose pins did not change keeps its wires through the round's route (route_unrouted_nets), so those of every
# other net go, and those of the nets given, such as the nets of the router's open violations. A resized or moved
# cell changes its nets' pins too. Returns the count of nets to route again, the round's edits.
proc unroute_changed_nets {pins_before {also {}}} {
  set block [ord::get_db_block]
  set edits 0
  dict for {name members} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr edits
  }
  set extra 0
  foreach name $also {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "eco: net $name is gone"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr extra
    }
  }
  puts "eco: $edits changed nets and $extra more to route again"
  return [expr {$edits + $extra}]
}

# Wire estimates for the nets whose pins the round changed, at every corner, since their extracted wire no longer
# fits them and the timer would take them as pins alone: lane-19's repair timed a split leaf's far sinks without
# the wire to the new buffer, and they missed hold by 20.2 ps after the route. Each net is a single-trunk tree over
# its cells' centres, given to the timer as the pi model of its first three admittance moments at the driver and
# the Elmore delay to each load. A port's net is left as it is.
proc estimate_changed_nets {pins_before} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name members} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} continue
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] == 0} {
      lappend nets $net
    }
  }
  set estimated 0
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    sta::set_cmd_scene $scene
    foreach net $nets {
      if {[$net getSigType] eq "CLOCK"} {
        set rc [list [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]
      } else {
        set rc [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
      }
      incr estimated [estimate_net $net $scene {*}$rc]
    }
  }
  sta::set_cmd_scene [sta::find_scene [lindex $::env(CORNERS) 0]]
  puts "eco: [llength $nets] changed nets, $estimated estimates of a net at a corner"
}

# After the repair: the changed nets estimated, and where hold still misses on that estimate, one more pass of
# delay cells ahead of the endpoints, legalized and estimated in turn. Returns the estimate's setup and hold.
proc estimate_repair {pins_before footprints_before margin_ps} {
  estimate_changed_nets $pins_before
  if {[slack min] < 0} {
    buffer_hold_endpoints $margin_ps HB1xp67_ASAP7_75t_R 40.0
    repair_hold -max_passes 1
    legalize_new_cells $footprints_before
    estimate_changed_nets $pins_before
  }
  set setup [slack max]
  set hold [slack min]
  puts "eco: estimate after the repair, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  return [list $setup $hold]
}

# One net at one corner, with the wire's resistance and capacitance per metre, in SI units. Returns 1 if the net
# has a driver and a load.
proc estimate_net {net scene resistance capacitance} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set timing_net [sta_net $net]
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $timing_net] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set point [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron * 1e-6}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron * 1e-6}]]
    if {[get_property $pin direction] eq "output"} {
      set driver $point
    } else {
      lappend loads $point
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return 0
  }

  # the trunk runs along the axis that gives the shorter tree, through the median of the other coordinate
  set points [concat [list $driver] $loads]
  set best ""
  foreach along {1 2} {
    set across [expr {3 - $along}]
    set crossing [lsort -real [lmap point $points {lindex $point $across}]]
    set middle [lindex $crossing [expr {[llength $crossing] / 2}]]
    set span [lsort -real [lmap point $points {lindex $point $along}]]
    set length [expr {[lindex $span end] - [lindex $span 0]}]
    foreach point $points {
      set length [expr {$length + abs([lindex $point $across] - $middle)}]
    }
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $along $across $middle]
    }
  }
  lassign $best length along across middle

  # Nodes in order from the driver: its branch to the trunk, the trunk out to each side, one branch to each load.
  # Each node keeps its parent and the length of wire from it.
  set parents [list -1 0]
  set lengths [list 0.0 [expr {abs([lindex $driver $across] - $middle)}]]
  set ends {}
  set start [lindex $driver $along]
  foreach side {-1 1} {
    set previous 1
    set position $start
    set order [lsort -real -index $along [lmap load $loads {
      if {($side < 0) == ([lindex $load $along] < $start)} {set load} else continue
    }]]
    if {$side < 0} {
      set order [lreverse $order]
    }
    foreach load $order {
      lappend parents $previous
      lappend lengths [expr {abs([lindex $load $along] - $position)}]
      set previous [expr {[llength $parents] - 1}]
      set position [lindex $load $along]
      lappend parents $previous
      lappend lengths [expr {abs([lindex $load $across] - $middle)}]
      lappend ends [list [lindex $load 0] [expr {[llength $parents] - 1}]]
    }
  }

  # node capacitances, half of each wire at either end, with and without the load pins
  set count [llength $parents]
  set wire_caps [lrepeat $count 0.0]
  for {set node 1} {$node < $count} {incr node} {
    set half [expr {$capacitance * [lindex $lengths $node] / 2.0}]
    lset wire_caps $node [expr {[lindex $wire_caps $node] + $half}]
    set parent [lindex $parents $node]
    lset wire_caps $parent [expr {[lindex $wire_caps $parent] + $half}]
  }
  set load_cap [expr {[sta::Net_pin_capacitance $timing_net $scene max] / [llength $loads]}]
  set caps $wire_caps
  foreach end $ends {
    set node [lindex $end 1]
    lset caps $node [expr {[lindex $caps $node] + $load_cap}]
  }

  # A pi model of this kind holds the load pins, as the timer's reduction of an extracted net does. Under 0.1 fF
  # of wire the timer takes the net as lumped and adds the pins itself.
  lassign [tree_moments $parents $lengths $resistance $caps] first second third
  set wire [tcl::mathop::+ {*}$wire_caps]
  if {$wire < 1e-16 || $third <= 0.0} {
    set pi [list [expr {$wire + 1e-21}] 1e-6 1e-21]
  } else {
    set far [expr {$second * $second / $third}]
    set pi [list [expr {max($first - $far, 1e-21)}] [expr {-$third * $third / ($second * $second * $second)}] $far]
  }
  lassign $pi near series far
  sta::set_pi_model [lindex $driver 0] [sta::capacitance_sta_ui $near] [sta::resistance_sta_ui $series] \
    [sta::capacitance_sta_ui $far]
  set elmore [lindex [tree_moments $parents $lengths $resistance $caps] 3]
  foreach end $ends {
    lassign $end pin node
    sta::set_elmore [lindex $driver 0] $pin [sta::time_sta_ui [expr {[lindex $elmore $node] + 1e-18}]]
  }
  return 1
}

# The first three admittance moments of an RC tree at its root (node 0), and each node's Elmore delay, for nodes
# listed after their parents
proc tree_moments {parents lengths resistance caps} {
  set count [llength $parents]
  set down $caps
  for {set node [expr {$count - 1}]} {$node > 0} {incr node -1} {
    set parent [lindex $parents $node]
    lset down $parent [expr {[lindex $down $parent] + [lindex $down $node]}]
  }
  set delay [lrepeat $count 0.0]
  for {set node 1} {$node < $count} {incr node} {
    lset delay $node [expr {[lindex $delay [lindex $parents $node]]
      + $resistance * [lindex $lengths $node] * [lindex $down $node]}]
  }
  set weighted [lmap cap $caps time $delay {expr {$cap * $time}}]
  for {set node [expr {$count - 1}]} {$node > 0} {incr node -1} {
    set parent [lindex $parents $node]
    lset weighted $parent [expr {[lindex $weighted $parent] + [lindex $weighted $node]}]
  }
  set second_delay [lrepeat $count 0.0]
  for {set node 1} {$node < $count} {incr node} {
    lset second_delay $node [expr {[lindex $second_delay [lindex $parents $node]]
      + $resistance * [lindex $lengths $node] * [lindex $weighted $node]}]
  }
  set first [tcl::mathop::+ {*}$caps]
  set second [expr {-[tcl::mathop::+ {*}[lmap cap $caps time $delay {expr {$cap * $time}}]]}]
  set third [tcl::mathop::+ {*}[lmap cap $caps time $second_delay {expr {$cap * $time}}]]
  return [list $first $second $third $delay]
}

# Ports that meet a cell other than a buffer: an output's driver or an input's load. Hold repair puts delay cells
# (HB) on the top's inputs, which count as buffers.
proc unbuffered_ports {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set side [expr {[$term getIoType] eq "OUTPUT" ? "isOutputSignal" : "isInputSignal"}]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm $side] && ![string match BUF* $master] && ![string match HB* $master]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# The timer's name of a database net: a port's bus bit matches as it is, other names with their brackets escaped.
proc sta_net {net} {
  set name [$net getName]
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [get_nets -quiet $pattern]
    if {[llength $found] == 1 && [sta::sta_to_db_net $found] eq $net} {
      return $found
    }
  }
  error "eco: no timing net for $name"
}

# a buffer beside each such port, between it and the cells on its net
proc buffer_ports {names master} {
  foreach name $names {
    set term [[ord::get_db_block] findBTerm $name]
    set box [$term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [sta_net [$term getNet]]
    set label [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $master -net $net -location [list $x $y] -buffer_name ${label}_buffer \
      -net_name ${label}_driver

    # The buffer takes every load of the net, so an output's other loads go back ahead of it.
    if {[$term getIoType] ne "OUTPUT"} continue
    set port_net [$term getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set input [[$buffer findITerm A] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  puts "eco: [llength $names] ports buffered"
}

# adds the buffer that drives a net to a list, unless it is of the given cell or listed already
proc add_buffer_driver {list_name net cell} {
  upvar $list_name drivers
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* $master] && $master ne $cell
        && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
}

# Buffers that drive a memory clock pin and are not yet of the given cell. A memory clock pin takes 25 fF, so a
# leaf with both pins of a memory and its own registers can pass the clock slew limit.
proc memory_clock_drivers {cell} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      add_buffer_driver drivers $net $cell
    }
  }
  return $drivers
}

# Buffers that drive a register clock pin whose slew passes the limit, and are not yet of the given cell
proc slow_clock_drivers {cell limit_ps} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $limit_ps} continue
    add_buffer_driver drivers [[sta::sta_to_db_pin $pin] getNet] $cell
  }
  return $drivers
}

# The next drive of a cell's own family and threshold flavour (SDFHx1 to SDFHx2), or the cell itself at the
# family's largest drive. The barred fractional drives (x1p5, xp33) never match.
proc stronger_master {master} {
  if {![regexp {^(.*x)(\d+)(f?_ASAP7_75t_\w+)$} [$master getName] -> stem drive tail]} {
    return $master
  }
  for {set next [expr {$drive + 1}]} {$next <= 24} {incr next} {
    set found [[ord::get_db] findMaster $stem$next$tail]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return $master
}

# Drivers of data pins whose slew passes the limit on the extracted wires. The flow's repair estimates the routed
# nets that the round holds from their placement, so it missed eight scan inputs at 0.28 to 0.41 ns in lane-17.
proc slow_data_drivers {limit_ps} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
    if {[get_property $pin slew_max] <= $limit_ps} continue
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
        lappend drivers [$iterm getInst]
      }
    }
  }
  return $drivers
}

# A delay cell ahead of every endpoint that misses hold by the margin, on that pin alone, where the endpoint's
# setup slack exceeds the given need. The resizer's hold pass buffers a driver for all of its loads, and at the top
# it stopped after one buffer with 619 endpoints under its margin (top-28).
proc buffer_hold_endpoints {margin_ps cell setup_need_ps} {
  # a setup query drops the paths found, so their endpoints are taken first
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 5000 -endpoint_path_count 1] {
    lappend endpoints [get_property $path endpoint]
  }
  set pins {}
  set skipped 0
  foreach pin $endpoints {
    if {[get_property $pin slack_max] < $setup_need_ps} {
      incr skipped
    } else {
      lappend pins $pin
    }
  }

  set buffered 0
  set lib_cells [get_lib_cells */$cell]
  unset_dont_use $lib_cells
  try {
    foreach pin $pins {
      # without names of its own the command crashed on a single load pin
      incr buffered
      set name [unique_name eco_hold_$buffered]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    }
  } finally {
    set_dont_use $lib_cells
  }
  puts "eco: $buffered hold endpoints buffered with $cell, $skipped left for their setup slack, worst hold now\
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

# A name for a new cell and its output net, NAME_net, that neither the cells nor the nets of the block have yet,
# since a later round's edits meet the names of an earlier one's
proc unique_name {stem} {
  set block [ord::get_db_block]
  set name $stem
  set index 1
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${stem}_[incr index]
  }
  return $name
}

# Splits a clock leaf whose driver is already the largest buffer: a second buffer of the same cell, fed from the
# driver's own input, takes the half of the sinks farthest from it, so the sinks keep one buffer stage.
proc split_clock_leaf {driver} {
  set block [ord::get_db_block]
  set input [[$driver findITerm A] getNet]
  set leaf [[$driver findITerm Y] getNet]
  lassign [$driver getLocation] x0 y0
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getInst] eq $driver} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm $x $y]
  }
  set far [lrange [lsort -real -index 0 $sinks] [expr {[llength $sinks] / 2}] end]
  set name [unique_name [$driver getName]_split]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set xs 0
  set ys 0
  foreach sink $far {
    lassign $sink -> iterm x y
    $iterm disconnect
    $iterm connect $net
    incr xs $x
    incr ys $y
  }
  $buffer setLocation [expr {$xs / [llength $far]}] [expr {$ys / [llength $far]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Signal nets with two or more pins and no wire, the nets that a route has yet to route
proc unwired_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# The detailed route of the nets without wires, with every routed net held. The router's own iterations route
# every net of a routed block again whatever changed (on the routed lane, for 16 changed nets as slowly as for
# 3,140), and its incremental ripup mode visits the whole block and crossed the others' wires (lane-18: 70 minutes
# and 2,699 violations for 733 nets). A held net is made special and its wire kept in a side block. Its shapes
# within a micron of a guide of the nets to route are given to the router as obstructions, the rest as special
# wires: against special wires the router does not keep the corner spacing (lane-17: 54 of 77 sign-off markers
# between new and held wires, and the same 54 when its 27 nets were routed again so), and against obstructions it
# kept it at all but 8 of them. Only shapes on a guide's own layer count as near, and a via when one of its metal
# layers does, since spacing holds within a layer. Obstructions weigh on the router's memory: lane-19's session
# held 1,238,092 of them on every layer and peaked at 37.9 GB, and lane-24's 2,333,102 took it past 49 GB, where
# the kernel stopped it. Access points that the database kept made the router crash while writing its own back, so
# they go first. A held net gets its guides back with its wire, since the router routes no net without guides:
# top-33's round cleared them, and the 116 nets whose wires its next pass removed stayed unrouted, open at
# sign-off. A net to route without guides is named, and the round's check counts it open.
proc route_unrouted_nets {args} {
  set block [ord::get_db_block]
  set bin [$block micronsToDbu 1.0]
  array set near {}
  array set via_layers {}
  set unguided [lmap net [unwired_nets] {expr {[llength [$net getGuides]] ? [continue] : [$net getName]}}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      for {set i [expr {[$box xMin] / $bin - 1}]} {$i <= [$box xMax] / $bin + 1} {incr i} {
        for {set j [expr {[$box yMin] / $bin - 1}]} {$j <= [$box yMax] / $bin + 1} {incr j} {
          set near($layer,$i,$j) 1
        }
      }
    }
  }

  set stash [odb::dbBlock_create $block eco_held]
  set held {}
  set obstructions {}
  set specials 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    [odb::dbWire_create [odb::dbNet_create $stash [$net getName]]] append $wire
    set special [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set key "[expr {([$shape xMin] + [$shape xMax]) / 2 / $bin}],[expr {([$shape yMin] + [$shape yMax]) / 2 / $bin}]"
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {![info exists via_layers($via)]} {
            set via_layers($via) [lsort -unique [lmap box [$via getBoxes] {[$box getTechLayer] getName}]]
          }
          set via_near 0
          foreach layer $via_layers($via) {
            if {[info exists near($layer,$key)]} {
              set via_near 1
              break
            }
          }
          if {$via_near} {
            foreach box [$via getBoxes] {
              lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] \
                [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          } else {
            odb::dbSBox_create $special $via $x $y NONE
            incr specials
          }
        } elseif {[info exists near([[$shape getTechLayer] getName],$key)]} {
          lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          incr specials
        }
      }
    }
    odb::dbWire_destroy $wire
    # the router takes a special net's guides for a net of its own and stops (DRT-0218)
    set guides([$net getName]) [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    $net clearGuides
    $net setSpecial
    lappend held $net
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  puts "eco: [llength $held] routed nets held, $specials shapes as special wires and [llength $obstructions] as obstructions"
  if {[llength $unguided]} {
    puts "eco: [llength $unguided] nets to route have no guides and stay unrouted: [lrange $unguided 0 9]"
  }

  try {
    detailed_route {*}$args
  } finally {
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    foreach net $held {
      $net destroySWires
      $net clearSpecial
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      [odb::dbWire_create $net] append [[$stash findNet [$net getName]] getWire]
      # a new guide goes to the head of the net's list, and the router reads them in order
      foreach guide [lreverse $guides([$net getName])] {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
        set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $restored setIsJumper $jumper
        $restored setIsConnectedToTerm $to_term
      }
    }
    odb::dbBlock_destroy $stash
    puts "eco: [llength $held] held nets have their wires back"
  }
}

# The router's own checker over the whole block, in vertical strips that overlap by a micron, since over the
# whole lane at once it reached 44.5 GB and the kernel stopped it. The strips' reports are joined into one in the
# router's format, and their markers removed from the database again. Returns the count that sign-off's routing
# check would take (routing_markers).
proc check_routing {report {strips 8}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {([$die dx] + $strips - 1) / $strips}]
  set overlap [$block micronsToDbu 1.0]
  set count 0
  set joined [open $report w]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set x0 [expr {max([$die xMin], [$die xMin] + $strip * $width - $overlap)}]
    set x1 [expr {min([$die xMax], [$die xMin] + ($strip + 1) * $width + $overlap)}]
    drt::check_drc -box [list $x0 [$die yMin] $x1 [$die yMax]] -output_file $report.$strip -marker_name eco
    set category [$block findMarkerCategory eco]
    incr count [$category getMarkerCount]
    odb::dbMarkerCategory_destroy $category
    set part [open $report.$strip]
    puts -nonewline $joined [read $part]
    close $part
    file delete $report.$strip
  }
  close $joined
  set between [dict size [routing_markers $report]]
  puts "eco: $count markers in $report, $between of them that sign-off counts"
  return $between
}

# Signal nets that the round leaves open: those with two or more pins and no wire, and those whose extracted
# resistors do not join all of their pins (scripts/spef_opens.py). Sign-off found 116 nets without a wire in
# top-33's round, which its check had passed over. Fails when the SPEF cannot be judged.
proc open_nets {spef} {
  set names [lmap net [unwired_nets] {$net getName}]
  set output [exec python3 $::env(PROJECT_DIR)/scripts/spef_opens.py $spef]
  if {![regexp -line {^nets \d+ open \d+$} $output]} {
    error "eco: no verdict from spef_opens.py on $spef"
  }
  foreach {-> name} [regexp -all -inline -line {^open (.*)$} $output] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  puts "eco: [llength $names] open nets[expr {[llength $names] ? ": [lrange $names 0 9]" : ""}]"
  return $names
}

# The worst slew at a register clock pin, in ps
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Parasitics of the round's result extracted from its wires, as the flow's final report takes them
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
