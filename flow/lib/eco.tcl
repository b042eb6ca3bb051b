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

# output ports driven straight from a cell other than a buffer
proc unbuffered_outputs {} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend names [$term getName]
      }
    }
  }
  return $names
}

# a buffer beside each such port, between it and its driver
proc buffer_outputs {names master} {
  foreach name $names {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set label [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $master -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -location [list $x $y] -buffer_name ${label}_buffer -net_name ${label}_driver
  }
  puts "eco: [llength $names] output ports buffered"
}
