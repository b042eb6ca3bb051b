# The lanes come off the tree with the memory and are hung on the trunk after it. On the tree builder's macro
# tree their four clock pins, 570 um apart, were clustered with the clock gates into a tree 1.2 mm deep, and
# latency balancing then added 4,913 delay buffers.
set ::macro_clock_pins {fakeram7_2048x39 clk cclm_lane clk}
set ::clock_layer M5

# regions from the south, each up to a height in dbu: the band below the lanes, the south station up to the
# channel's middle and the north station above it
proc clock_regions {} {
  if {![info exists ::clock_region_tops]} {
    set south [[role_macro lane0] getBBox]
    set north [[role_macro lane1] getBBox]
    set channel_middle [expr {([$south yMax] + [$north yMin]) / 2}]
    set ::clock_region_tops [list band [$south yMin] south $channel_middle north [[[ord::get_db_block] getDieArea] yMax]]
  }
  return $::clock_region_tops
}

proc clock_region {y} {
  foreach {region top} [clock_regions] {
    if {$y < $top} {
      return $region
    }
  }
  return north
}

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

# delay chain of BUFx12 in front of one clock input, stacked where the input is for the legalizer to spread
proc delay_clock_input {iterm name stages} {
  if {$stages <= 0} {
    return 0
  }
  set net [$iterm getNet]
  lassign [centre $iterm] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_clock_buffer ${name}_$stage $net [expr {round($x)}] [expr {round($y)}]]
  }
  $iterm disconnect
  $iterm connect $net
  return $stages
}
