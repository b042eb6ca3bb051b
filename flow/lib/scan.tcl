proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace each DFFHQN flop by the SDFH flop of the same drive and Vt, with SE on scan_en. SI stays open until
# the chains are stitched after global placement.
proc scan_swap {excluded_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[excluded $name $excluded_patterns]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no scan flop for [[$inst getMaster] getName]"
    }
    set scan_flop [odb::dbInst_create $block $master ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  if {!$swapped} {
    error "scan: no flop to swap"
  }
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $flops
}

# Serpentine through columns of flops, along x in the given direction.
proc serpentine {flops column_width direction} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer {*}$direction [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# Stitch the scan flops into equal chains by location: chain k takes the k-th band of flops from the south,
# runs away from the ports along the band's lower half and back along its upper half, so that both of its ends
# lie near the port edge. SDFH has only QN, so every link inverts.
proc scan_stitch {chain_count} {
  set flops [lsort -integer -index 2 [scan_flops]]
  set count [llength $flops]
  if {$count < $chain_count} {
    error "scan: $count scan flops for $chain_count chains"
  }
  set column_width [dbu 4.0]
  set away [expr {[port_side scan_in[0]] eq "east" ? "-decreasing" : "-increasing"}]
  set back [expr {$away eq "-decreasing" ? "-increasing" : "-decreasing"}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [serpentine [lrange $band 0 [expr {$half - 1}]] $column_width $away] \
      [serpentine [lrange $band $half end] $column_width $back]]

    set previous [port_net scan_in\[$chain\]]
    foreach flop $order {
      set iterm [[lindex $flop 0] findITerm SI]
      $iterm disconnect
      $iterm connect $previous
      set previous [[[lindex $flop 0] findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [ord::get_db_block] [[lindex $flop 0] getName]_scan_q]
        [[lindex $flop 0] findITerm QN] connect $previous
      }
    }
    drive_port scan_out\[$chain\] $previous
    lappend lengths [llength $order]
  }
  puts "scan: $count flops in $chain_count chains of $lengths"
}

proc port_side {name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[$block findBTerm $name] getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# Move an output port onto a net, and remove whatever drove it before (a tie cell from the RTL's constant).
proc drive_port {name net} {
  set term [[ord::get_db_block] findBTerm $name]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    set iterms [$old getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

proc clock_cell {inst} {
  return [regexp {^(BUF|HB|INV|ICG)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pick items nearest first, each from where the last one stands. Items are {instance center}.
proc nearest_tour {items position_var} {
  upvar $position_var position
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set d [distance [lindex $item 1] $position]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set position [lindex $item 1]
  }
  return $order
}

# Depth first through the clock tree: the scan flops on a net, then each branch below it, nearest first.
proc tree_scan_order {net position_var} {
  upvar $position_var position
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [inst_center $inst]]
    } elseif {[clock_cell $inst] && [output_net $inst] ne "NULL"} {
      lappend branches [list $inst [inst_center $inst]]
    }
  }
  set order [nearest_tour $flops position]
  foreach branch [nearest_tour $branches position] {
    lappend order {*}[tree_scan_order [output_net $branch] position]
  }
  return $order
}

# Buffers between a port and the chain, which a restitch keeps.
proc input_head {port} {
  set net [port_net $port]
  set kept {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    lappend kept $inst
    set net [output_net $inst]
  }
  return [list $net $kept]
}

proc output_tail {port} {
  set sink [[ord::get_db_block] findBTerm $port]
  set kept {}
  while 1 {
    set net [$sink getNet]
    if {$net eq "NULL"} break
    set driver NULL
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    lappend kept $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set sink $iterm
      }
    }
  }
  return [list $sink $kept]
}

# Stitch the chains again along the clock tree once it is built. Stitched by location, most shift paths ran
# between registers whose clocks part near the root, where the 5% derating outweighs a flop's delay, and hold
# repair put a buffer on over half of them (run lane-14). Along the tree, a link stays on one leaf or crosses to
# a neighbouring one. The ports' own buffers and each chain's last flop stay where they are, since moving a port
# to another net upsets the hierarchical netlist, and repair buffers left without a load are removed.
proc scan_restitch {clock_ports chains} {
  set block [ord::get_db_block]
  set heads {}
  set tails {}
  set kept {}
  foreach chain $chains {
    lassign [input_head scan_in\[$chain\]] net buffers
    lappend heads $net
    lappend kept {*}$buffers
    lassign [output_tail scan_out\[$chain\]] sink buffers
    lappend kept {*}$buffers
    # Placement repair can buffer the last flop's output for its functional loads and the port together, so
    # the walk goes on through buffers with other loads, which are not the port's own and stay.
    set net [$sink getNet]
    while 1 {
      set tail NULL
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set tail [$iterm getInst]
        }
      }
      if {$tail eq "NULL" || ![regexp {^(BUF|HB)} [[$tail getMaster] getName]]} break
      foreach iterm [$tail getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$tail eq "NULL" || ![string match SDFH* [[$tail getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is not driven by a scan flop"
    }
    lappend tails $tail
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }

  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [lsearch -exact $kept $inst] >= 0} continue
      set net [output_net $inst]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      incr removed
      set changed 1
    }
  }

  set box [[$block findBTerm scan_in\[[lindex $chains 0]\]] getBBox]
  set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set order {}
  foreach clock_port $clock_ports {
    foreach inst [tree_scan_order [port_net $clock_port] position] {
      if {[lsearch -exact $tails $inst] < 0} {
        lappend order $inst
      }
    }
  }
  set count [llength $order]
  set chain_count [llength $chains]
  if {$count + $chain_count != [llength [scan_flops]]} {
    error "scan: [expr {$count + $chain_count}] of [llength [scan_flops]] scan flops found on the trees of $clock_ports"
  }

  set lengths {}
  for {set part 0} {$part < $chain_count} {incr part} {
    set first [expr {$part * $count / $chain_count}]
    set last [expr {($part + 1) * $count / $chain_count - 1}]
    set previous [lindex $heads $part]
    foreach inst [concat [lrange $order $first $last] [list [lindex $tails $part]]] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_q]
        [$inst findITerm QN] connect $previous
      }
    }
    lappend lengths [expr {$last - $first + 2}]
  }
  puts "scan: [llength [scan_flops]] flops restitched along the trees of $clock_ports in chains $chains of $lengths, $removed buffers removed"
}
