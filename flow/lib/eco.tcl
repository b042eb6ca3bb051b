# pins of every signal net, with the place and master of each instance on it
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# The router keeps the wires of a net whose pins did not change, so those of every other net go. A resized or
# moved cell changes its nets' pins too, so the count of these nets is also the count of edits.
proc unroute_changed_nets {pins_before} {
  set edits 0
  dict for {name members} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr edits
  }
  puts "eco: $edits nets to route again"
  return $edits
}

# ports that meet a cell other than a buffer: an output's driver or an input's load
proc unbuffered_ports {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set side [expr {[$term getIoType] eq "OUTPUT" ? "isOutputSignal" : "isInputSignal"}]
    foreach iterm [$net getITerms] {
      if {[$iterm $side] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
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
