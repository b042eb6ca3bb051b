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
