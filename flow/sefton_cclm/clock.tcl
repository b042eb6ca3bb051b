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
