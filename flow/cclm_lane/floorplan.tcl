source $::env(LEVEL_DIR)/setup.tcl

# ports on the spine edge
place_edge_ports east M4 $::port_groups 4

# memory column on the west edge, centred in height, pins facing east
set column {cb luma_ping luma_pong cr}
set column_height [expr {([llength $column] - 1) * $::macro_halo}]
foreach role $column {
  set column_height [expr {$column_height + [macro_height [role_macro $role] MY]}]
}
lassign [core_box] core_left core_bottom core_right core_top
set y [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
set column_bottom $y
foreach role $column {
  set inst [role_macro $role]
  place_role_macro $inst $core_left $y MY
  set y [expr {[macro_top $inst] + $::macro_halo}]
}
set column_top [expr {$y - $::macro_halo}]
set beside_column [expr {[macro_right [role_macro cb]] + $::macro_halo}]

# transpose A upright beside the column at mid-height, pins toward the spine
set inst [role_macro transpose_a]
place_role_macro $inst $beside_column [expr {($core_bottom + $core_top - [macro_height $inst MY]) / 2}] MY

# transpose B lies on the north edge and the neighbour memory on the south edge, pins facing the logic
set inst [role_macro transpose_b]
place_role_macro $inst $beside_column [expr {$core_top - [macro_height $inst R90]}] R90
place_role_macro [role_macro neighbour] $beside_column $core_bottom R270

# keep-out rings, so that global placement leaves the halos empty too
foreach inst [block_macros] {
  set box [$inst getBBox]
  place_blockage [expr {[um [$box xMin]] - $::macro_halo}] [expr {[um [$box yMin]] - $::macro_halo}] \
    [expr {[um [$box xMax]] + $::macro_halo}] [expr {[um [$box yMax]] + $::macro_halo}]
}

# the strips above and below the column would only hold rows shorter than the tap rule allows
place_blockage $core_left $core_bottom $beside_column $column_bottom
place_blockage $core_left $column_top $beside_column $core_top
