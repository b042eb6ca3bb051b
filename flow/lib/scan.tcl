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
