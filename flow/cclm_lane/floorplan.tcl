source $::env(LEVEL_DIR)/setup.tcl

# ports on the spine edge
place_edge_ports east M4 $::port_groups 4

lassign [core_box] core_left core_bottom core_right core_top

# memory column in the south-west corner, pins facing east
set y $core_bottom
foreach role {cb luma_ping luma_pong cr} {
  set inst [role_macro $role]
  place_role_macro $inst $core_left $y MY
  set y [expr {[macro_top $inst] + $::macro_halo}]
}
set column_top [expr {$y - $::macro_halo}]
set beside_column [expr {[macro_right [role_macro cb]] + $::macro_halo}]

# The neighbour memory stands on the south edge east of the column, pins facing east. Upright, each of its M4
# pins has an M4 track of its own. Turned on its side, as in run lane-15, its pins lay in one row along a
# horizontal edge, and the router left about a thousand violations there. The rows between it and the column are kept 2 um over the
# minimum, so that the Cb memory's lower pins have a field of their own.
set inst [role_macro neighbour]
place_role_macro $inst [expr {$beside_column + $::min_row_width + 2.0 + $::macro_halo}] $core_bottom MY

# The transform takes the rows north of the column. Transpose A stands on the west edge at their middle and
# transpose B stands on the north edge at mid-width, pins facing east, so the forward pass runs between them
# from the scorer and the inverse pass from transpose B toward the outbound ports.
set inst [role_macro transpose_a]
set height [macro_height $inst MY]
place_role_macro $inst $core_left [expr {($column_top + $core_top - $height) / 2}] MY

# one M4 pitch below the top, since placing moves the pins up onto the next track
set inst [role_macro transpose_b]
set width [um [[$inst getMaster] getWidth]]
set pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
place_role_macro $inst [expr {($core_left + $core_right - $width) / 2}] \
  [expr {$core_top - [macro_height $inst MY] - $pitch}] MY

# keep-out rings, so that global placement leaves the halos empty too
foreach inst [block_macros] {
  set box [$inst getBBox]
  place_blockage [expr {[um [$box xMin]] - $::macro_halo}] [expr {[um [$box yMin]] - $::macro_halo}] \
    [expr {[um [$box xMax]] + $::macro_halo}] [expr {[um [$box yMax]] + $::macro_halo}]
}
