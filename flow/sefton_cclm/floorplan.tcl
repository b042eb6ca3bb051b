source $::env(LEVEL_DIR)/setup.tcl

set die [[ord::get_db_block] getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# two lanes a side, the east pair mirrored so that every lane's ports face the spine
set lane_master [[role_macro lane0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set south_y $::env(TOP_BAND)
set north_y [expr {$south_y + $lane_height + $::env(TOP_CHANNEL)}]
set east_x [expr {$die_width - $lane_width}]
place_role_macro [role_macro lane0] 0 $south_y R0
place_role_macro [role_macro lane1] 0 $north_y R0
place_role_macro [role_macro lane2] $east_x $south_y MY
place_role_macro [role_macro lane3] $east_x $north_y MY

# above-line memory in the middle of the spine, centred on the channel, pins facing east
set memory [role_macro above_line]
set south_top [macro_top [role_macro lane0]]
set north_bottom [um [[[role_macro lane1] getBBox] yMin]]
set channel_middle [expr {($south_top + $north_bottom) / 2}]
set memory_width [um [[$memory getMaster] getWidth]]
set memory_height [macro_height $memory MY]
place_role_macro $memory [expr {($die_width - $memory_width) / 2}] [expr {$channel_middle - $memory_height / 2}] MY

# The channels between the lanes of a side reach the spine only through their own 10 um, and only M7 crosses
# the lanes, so cells placed there overflowed global routing over the lanes. They hold no cells.
set west_right [macro_right [role_macro lane0]]
set east_left [um [[[role_macro lane2] getBBox] xMin]]
place_blockage 0 $south_top $west_right $north_bottom
place_blockage $east_left $south_top $die_width $north_bottom

# Across the channels' height no row is kept. Outside the spine their taps and end caps would stand on the
# channels' blockages and fail the placement check. In the spine the gap keeps the boundary between the south and
# north stations' clock regions off the rows, so that no two neighbouring flops hang on different stations' taps.
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $south_top && [um [$box yMax]] <= $north_bottom} {
    odb::dbRow_destroy $row
  }
}

foreach role {lane0 lane1 lane2 lane3 above_line} {
  set inst [role_macro $role]
  set box [$inst getBBox]
  puts [format "floorplan: %-10s %-3s %8.3f %8.3f %8.3f %8.3f" $role [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts [format "floorplan: die %.3f x %.3f um, ratio %.3f, channel %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] [expr {$north_bottom - $south_top}]]

source $::env(LEVEL_DIR)/pins.tcl
