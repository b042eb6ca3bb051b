# Distance from each rail end of a floorplan to the nearest M2 via of the supply grid, which ties the M1 and M2
# rails up to the M5 straps. Prints the count of row ends, the 15 farthest and how many lie more than 2 um away.
# The figures of run lane-26's grid table come from it.
#   RAIL_ENDS_ODB=build/flow/cclm_lane/results/asap7/cclm_lane/base/2_floorplan.odb openroad -exit scripts/rail_ends.tcl
proc um {v} { return [expr {$v / 1000.0}] }
read_db $::env(RAIL_ENDS_ODB)
set block [ord::get_db_block]

# x of every via whose bottom layer is M2, by the y of its centre
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {![dict size $vias]} {
  error "rail_ends: no M2 via in the grid of $::env(RAIL_ENDS_ODB)"
}

# each row has a rail at its bottom and top edge; a rail end's distance is to the nearest via on that rail within
# 0.2 um of the row's span
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach y [list [$box yMin] [$box yMax]] {
    if {![dict exists $vias $y]} {
      error "rail_ends: no via on the rail at y = [um $y] um of [$row getName]"
    }
    set west 1e12
    set east 1e12
    foreach x [dict get $vias $y] {
      if {$x >= [$box xMin] - 200} { set west [expr {min($west, abs($x - [$box xMin]))}] }
      if {$x <= [$box xMax] + 200} { set east [expr {min($east, abs([$box xMax] - $x))}] }
    }
    lappend ends [list [um $west] [um [$box xMin]] [um $y] [$row getName] west]
    lappend ends [list [um $east] [um [$box xMax]] [um $y] [$row getName] east]
  }
}
set ends [lsort -real -decreasing -index 0 $ends]
puts "row ends: [llength $ends]"
foreach end [lrange $ends 0 14] {
  puts "end $end"
}
puts "row ends more than 2 um from a via: [llength [lmap end $ends {expr {[lindex $end 0] > 2.0 ? 1 : [continue]}}]]"
