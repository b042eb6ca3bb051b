proc overlaps_any {box boxes} {
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Repair strings buffers straight across a lane or past the die's edge, out of the legalizer's reach
# (DPL-0036), so every cell that lies on a macro or a blockage, or outside the core, is moved to the nearest free
# row.
proc move_off_keepouts {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set keepouts {}
  foreach inst [block_macros] {
    lappend keepouts [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
  }
  set free_rows {}
  foreach row [$block getRows] {
    if {![overlaps_any [$row getBBox] $keepouts]} {
      lappend free_rows [$row getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
    set outside [expr {[[$inst getBBox] xMin] < [$core xMin] || [[$inst getBBox] yMin] < [$core yMin] ||
      [[$inst getBBox] xMax] > [$core xMax] || [[$inst getBBox] yMax] > [$core yMax]}]
    if {!$outside && ![overlaps_any [$inst getBBox] $keepouts]} continue
    set box [$inst getBBox]
    set best {}
    foreach row $free_rows {
      set x [expr {min(max([$box xMin], [$row xMin]), [$row xMax] - [$box getDX])}]
      set y [$row yMin]
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
  puts "placement: $moved cells moved off macros and blockages"
}

# The flow's steps legalize with detailed_placement and offer no hook before it, so within a session that sources
# this file every legalization first moves the cells off the keep-outs.
if {[info commands ::dpl_detailed_placement] eq ""} {
  rename ::detailed_placement ::dpl_detailed_placement
  proc ::detailed_placement {args} {
    move_off_keepouts
    ::dpl_detailed_placement {*}$args
  }
}
