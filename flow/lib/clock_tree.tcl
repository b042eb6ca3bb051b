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
