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

# Nets named by the router's report of open violations. The report writes each name as the database holds it,
# escapes included.
proc violation_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# A net whose pins did not change keeps its wires through the round's route (hold_routed_nets), so those of every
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
      error "eco: no net $name"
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

# The detailed router routes every net again once the database holds routed wires, whatever changed: on the routed
# lane its first iteration ran 3.5 times slower than the whole lane's route, with 1.5 times its memory, for 3,140
# changed nets and for 16 alike. So every routed signal net is held for the route: its shapes are copied into
# special wires, which the router reads as fixed metal of that net, and the net is made special, without its global
# route. The router deletes a special net's own wire, so each wire is first copied to a net of the same name in a
# block kept for the purpose. With the access points that the database kept from the first route, the router
# crashed while writing its own back (in dbITerm::setAccessPoint); without them it did not, so they go, and it
# finds them again. Returns the held nets.
proc hold_routed_nets {} {
  set block [ord::get_db_block]
  set stash [odb::dbBlock_create $block eco_held]
  set held {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes 0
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
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    # the router takes a special net's guides for a net of its own and stops (DRT-0218)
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
  puts "eco: [llength $held] routed nets held as special wires, $shapes shapes"
  return $held
}

# the detailed route of the nets without wires, every other net held, with the router's arguments given
proc route_unrouted_nets {args} {
  set held [hold_routed_nets]
  try {
    detailed_route {*}$args
  } finally {
    release_held_nets $held
  }
}

# gives the held nets back their own wires, from the block that kept them, and removes that block
proc release_held_nets {held} {
  set block [ord::get_db_block]
  set stash [$block findChild eco_held]
  foreach net $held {
    $net destroySWires
    $net clearSpecial
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    [odb::dbWire_create $net] append [[$stash findNet [$net getName]] getWire]
  }
  odb::dbBlock_destroy $stash
  puts "eco: [llength $held] held nets have their wires back"
}

# Parasitics of the round's result extracted from its wires, as the flow's final report takes them, for the slack
# after the round. The held nets have no global route left to estimate from: estimated from it, the lane's first
# round with held nets read hold -60.8 ps after it.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
