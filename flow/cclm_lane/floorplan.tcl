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

# neighbour memory on the south edge beside the column, pins facing north
place_role_macro [role_macro neighbour] $beside_column $core_bottom R270

# The transform takes the rows north of the column. Transpose A stands on the west edge at their middle and
# transpose B lies on the north edge at mid-width, so the forward pass runs between them from the scorer and
# the inverse pass from transpose B toward the outbound ports.
set inst [role_macro transpose_a]
set height [macro_height $inst MY]
place_role_macro $inst $core_left [expr {($column_top + $core_top - $height) / 2}] MY

set inst [role_macro transpose_b]
set width [macro_height $inst R0]
place_role_macro $inst [expr {($core_left + $core_right - $width) / 2}] [expr {$core_top - [macro_height $inst R90]}] R90

# keep-out rings, so that global placement leaves the halos empty too
foreach inst [block_macros] {
  set box [$inst getBBox]
  place_blockage [expr {[um [$box xMin]] - $::macro_halo}] [expr {[um [$box yMin]] - $::macro_halo}] \
    [expr {[um [$box xMax]] + $::macro_halo}] [expr {[um [$box yMax]] + $::macro_halo}]
}
