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

proc attach_macro_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::detached_clocks {
    lassign $entry iterm root
    lassign [centre $iterm] x y
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf* [$inst getName]] || ![ungated $inst $root]} continue
      set output [lindex [pins_of $inst output] 0]
      set leaf 0
      foreach sink [[$output getNet] getITerms] {
        if {[$sink isInputSignal] && ![string match clkbuf* [[$sink getInst] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} continue
      lassign [centre $output] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      error "clock: no ungated leaf buffer of $root for [[$iterm getInst] getName]"
    }
    $iterm connect [$best getNet]
  }
  puts "clock: [llength $::detached_clocks] memory clock pins on leaf buffers"
}
