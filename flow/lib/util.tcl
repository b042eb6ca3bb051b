proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# the one macro of a role; a role that matches no macro or several stops the flow
proc role_macro {role} {
  if {![dict exists $::macro_roles $role]} {
    error "no memory role $role"
  }
  lassign [dict get $::macro_roles $role] master pattern
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    set names [lmap inst $found {$inst getName}]
    error "memory role $role ($master, $pattern) matches [llength $found] macros: $names"
  }
  return [lindex $found 0]
}

proc check_macro_roles {} {
  set assigned [lmap {role spec} $::macro_roles {[role_macro $role] getName}]
  foreach inst [block_macros] {
    if {[lsearch -exact $assigned [$inst getName]] < 0} {
      error "macro [$inst getName] ([[$inst getMaster] getName]) has no role"
    }
  }
}

proc turned {orient} {
  return [expr {$orient in {R90 R270 MXR90 MYR90}}]
}

proc macro_height {inst orient} {
  set master [$inst getMaster]
  return [um [expr {[turned $orient] ? [$master getWidth] : [$master getHeight]}]]
}

proc macro_top {inst} {
  return [um [[$inst getBBox] yMax]]
}

proc macro_right {inst} {
  return [um [[$inst getBBox] xMax]]
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# the next track at or above a coordinate, in dbu
proc next_track {tracks coordinate} {
  foreach track $tracks {
    if {$track >= $coordinate} {
      return $track
    }
  }
  error "no track at or above $coordinate"
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# Place a macro, then move it up or right by less than a pitch so that its pin centres sit on the routing
# tracks that reach them: M4 tracks for an upright macro, M5 tracks across the pins of a turned one.
proc place_role_macro {inst x y orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set pin_box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    break
  }
  lassign [$inst getLocation] px py
  if {[turned $orient]} {
    set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set px [expr {$px + [next_track [track_grid M5] $centre] - $centre}]
  } else {
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set py [expr {$py + [next_track [track_grid M4] $centre] - $centre}]
  }
  $inst setLocation $px $py
  $inst setPlacementStatus LOCKED

  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]) leaves the core"
  }
  puts "macro [$inst getName] $orient at ([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]])"
}

proc place_blockage {x1 y1 x2 y2} {
  if {$x2 <= $x1 || $y2 <= $y1} return
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# port name sort key: base name, then bit index
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

# Place every signal port on one edge in the order of its groups, each group's patterns in turn, with a gap of
# eight tracks between groups. A port in no group or in two stops the flow.
proc place_edge_ports {edge layer_name groups spacing} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set names {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    lappend names [$term getName]
  }

  set ordered {}
  set seen {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      set matched [lsort -command {apply {{a b} {
        lassign [port_key $a] base_a index_a
        lassign [port_key $b] base_b index_b
        set order [string compare $base_a $base_b]
        expr {$order != 0 ? $order : $index_a - $index_b}
      }}} [lsearch -all -inline -glob $names $pattern]]
      if {![llength $matched]} {
        error "port pattern $pattern matches no port"
      }
      foreach name $matched {
        if {[dict exists $seen $name]} {
          error "port $name is in two port groups"
        }
        dict set seen $name 1
        lappend members $name
      }
    }
    lappend ordered $members
  }
  foreach name $names {
    if {![dict exists $seen $name]} {
      error "port $name is in no port group"
    }
  }

  set tracks [track_grid $layer_name]
  set count [llength [dict keys $seen]]
  set slots [expr {$count * $spacing + ([llength $ordered] - 1) * 8}]
  if {$edge in {east west}} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set usable {}
  foreach track $tracks {
    if {$track > $low && $track < $high} {
      lappend usable $track
    }
  }
  if {$slots > [llength $usable]} {
    error "$count ports need $slots tracks of $layer_name, the $edge edge has [llength $usable]"
  }
  set index [expr {([llength $usable] - $slots) / 2}]
  set width [[[ord::get_db_tech] findLayer $layer_name] getWidth]
  foreach members $ordered {
    foreach name $members {
      set along [um [lindex $usable $index]]
      set length [um [expr {3 * $width}]]
      switch $edge {
        east  { set location [list [um [$die xMax]] $along]; set size [list $length [um $width]] }
        west  { set location [list [um [$die xMin]] $along]; set size [list $length [um $width]] }
        north { set location [list $along [um [$die yMax]]]; set size [list [um $width] $length] }
        south { set location [list $along [um [$die yMin]]]; set size [list [um $width] $length] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
      incr index $spacing
    }
    incr index 8
  }
}

# Hold repair with the delay cells, which the platform bars to ease congestion. On top-18's tree database a hold
# pass with BUFx2 alone (13 ps a cell at FF) stopped at -9.3 ps after 1,023 cells, and met the margin everywhere
# with 660 once the delay cells were free.
proc repair_hold {args} {
  set cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $cells
  try {
    repair_timing_helper -hold {*}$args
  } finally {
    set_dont_use $cells
  }
}

# A net named like an instance makes the written netlist unreadable, and its SPEF nodes (NAME:18) read as that
# instance's pins. Such a net gets the suffix _net, and its wires and connections stay as they are.
proc rename_instance_named_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    $net rename ${name}_net
    incr renamed
  }
  return $renamed
}
