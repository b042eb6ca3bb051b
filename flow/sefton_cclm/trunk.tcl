proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

proc clock_region {y} {
  foreach {region top} $::clock_regions {
    if {$y < [dbu $top]} {
      return $region
    }
  }
  return [lindex $::clock_regions end-1]
}

# regions of the clk sinks
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend sinks [clock_region [lindex [centre $iterm] 1]] $iterm
  }
}

# trunk up the spine from the clk pin, a buffer every 60 um, and a tap for each region
set spine_x [expr {[[$block getDieArea] dx] / 2}]
set x [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] xMin]
set y [dbu 2.0]
set net $root
set stage 0
set ::tap_nets {}
foreach {region top} $::clock_regions {
  set target [dbu [dict get $::tap_heights $region]]
  while {$y < $target} {
    set x [expr {$x + max(-[dbu 60.0], min([dbu 60.0], $spine_x - $x))}]
    set y [expr {min($target, $y + [dbu 60.0])}]
    set net [add_clock_buffer clock_trunk_$stage $net $x $y]
    incr stage
  }
  set tap [add_clock_buffer clock_tap_$region $net $x $y]
  foreach iterm [dict get $sinks $region] {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend ::tap_nets clock_tap_$region
  puts "clock: tap $region with [llength [dict get $sinks $region]] sinks"
}

# The builder runs on the taps, the clock gates' outputs and aclk alone. The names stand in braces, because the
# gated nets' names hold backslashes that the flow's expansion of the arguments would otherwise strip.
set clock_nets $::tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm aclk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
puts "clock: trunk of $stage buffers, [llength $clock_nets] nets for the builder"
