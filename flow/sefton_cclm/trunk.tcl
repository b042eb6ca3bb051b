# sinks of clk by region, clock gates apart from registers
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend groups [clock_region [lindex [centre $iterm] 1]]_$kind $iterm
}

# each group's tap at the centre of its sinks, nearest the pin first
set taps {}
dict for {group sinks} $groups {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [centre $iterm] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  lappend taps [list $group [expr {round($x)}] [expr {round($y)}]]
}
set taps [lsort -integer -index 2 $taps]

# The clock port is budgeted with a BUFx2 driver, so the trunk's first buffer stands at the pin.
set spine_x [expr {[[$block getDieArea] dx] / 2}]
set x [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] xMin]
set y [dbu 1.0]
set net [add_clock_buffer clock_trunk_0 $root $x $y]
set stage 1

# Trunk up the middle of the spine, a buffer every 60 um, and each tap fed from the trunk at its own height.
# The memory covers the middle of the spine, so the trunk crosses it in one hop from the last row below to the
# first row above, driven by a BUFx24. The clock gates of a region get a tap of their own, so that their gated
# branches can be delayed apart from the region's registers after the tree.
set memory [[role_macro above_line] getBBox]
set memory_low [expr {[$memory yMin] - [dbu [expr {$::macro_halo + 1.0}]]}]
set memory_high [expr {[$memory yMax] + [dbu [expr {$::macro_halo + 1.0}]]}]
set ::tap_nets {}
foreach tap $taps {
  lassign $tap group tap_x tap_y
  while {$y < $tap_y - [dbu 30.0]} {
    set x [expr {$x + max(-[dbu 60.0], min([dbu 60.0], $spine_x - $x))}]
    set next [expr {min($tap_y, $y + [dbu 60.0])}]
    if {$next > $memory_low && $y < $memory_low} {
      set next $memory_low
    } elseif {$next > $memory_low && $next < $memory_high} {
      set next $memory_high
    }
    set net [add_clock_buffer clock_trunk_$stage $net $x $next]
    if {$y == $memory_low} {
      [[$block findInst clock_trunk_[expr {$stage - 1}]] swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]]
    }
    set y $next
    incr stage
  }
  set tap_net [add_clock_buffer clock_tap_$group $net $tap_x $tap_y]
  foreach iterm [dict get $groups $group] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend ::tap_nets clock_tap_$group
  puts [format "clock: tap %-15s %4d sinks at (%.1f, %.1f) um" $group [llength [dict get $groups $group]] \
    [um $tap_x] [um $tap_y]]
}

# An ICGx1 or ICGx2 drives its gated branch's root buffer across the station in over 130 ps, so every clock
# gate is an ICGx4.
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx[12]_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
    incr gates
  }
}
puts "clock: $gates clock gates to ICGx4"

# Below each tap and each clock gate the tree is built here: the sinks are cut in halves across their longer
# side until a group holds 16 at most, each group gets a leaf buffer at its centre, and the leaves are grouped
# again in sixteens under branch buffers. The tree builder's H-trees over the tall stations took five levels
# (240 ps) below a tap, and over 400 ps below a clock gate. A clock gate drives one BUFx24 branch of its own,
# as a register tap does, so that its gated branch is made of the same stages as the registers' tree and
# stays aligned with it at the fast corner as well.
# A group is cut at its widest gap on either axis instead of its middle where the gap is over 20 um, so that no
# leaf serves registers on both sides of the memory, in its strips or the queues of the north lanes.
proc bisect {items size} {
  if {[llength $items] <= 1} {
    return [list $items]
  }

  set widest 0
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $items]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
        set split $sorted
      }
    }
  }
  if {$widest <= [dbu 20.0]} {
    if {[llength $items] <= $size} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set split [lsort -integer -index $axis $items]
    set cut [expr {[llength $split] / 2}]
  }
  return [concat [bisect [lrange $split 0 [expr {$cut - 1}]] $size] [bisect [lrange $split $cut end] $size]]
}

proc build_local_tree {net name {levels 0}} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[centre $iterm]]
    }
  }
  set level 0
  set buffers 0
  while {[llength $items] > 16 || $level < $levels} {
    set master [expr {$level == 0 ? $::clock_buffer_master : "BUFx24_ASAP7_75t_L"}]
    set next {}
    set index 0
    foreach group [bisect $items 16] {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group])}]
      set buffer_name [expr {$level == 0 ? "clock_leaf_${name}_$index" : "clock_branch_${name}_${level}_$index"}]
      set output [add_clock_buffer $buffer_name $net $x $y]
      [[ord::get_db_block] findInst $buffer_name] swapMaster [[ord::get_db] findMaster $master]
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $output
      }
      lappend next [list [[[ord::get_db_block] findInst $buffer_name] findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  return [list $level $buffers]
}

foreach tap $::tap_nets {
  [$block findInst $tap] swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  lassign [build_local_tree [$block findNet ${tap}_net] [string range $tap 10 end]] levels buffers
  puts "clock: $tap, $levels levels of $buffers buffers"
}
set count 0
set total 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || $clock eq "NULL" || [$clock getName] eq [[[$block findBTerm aclk] getNet] getName]} continue
  lassign [build_local_tree $gated gate$count 2] levels buffers
  incr total $buffers
  incr count
}
puts "clock: $count gated branches, $total buffers"

# The builder runs on aclk and the gates behind it alone. The names stand in braces, because gated nets' names
# hold backslashes that the flow's expansion of the arguments would otherwise strip.
set clock_nets [list [[[$block findBTerm aclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL" &&
      [[[$inst findITerm CLK] getNet] getName] eq [lindex $clock_nets 0]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
puts "clock: trunk of $stage buffers, [llength $clock_nets] nets for the builder"
