source $::env(LEVEL_DIR)/setup.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(LEVEL_DIR)/keepout.tcl

# Stitch the top's scan flops into the chains of ::scan_chains by location: chain 4 takes the southern half of
# the flops and chain 5 the northern half. Each chain climbs the west half of its flops row by row and comes
# back down the east half, so that both of its ends lie at its southern edge, nearest the scan pins.
set flops [lsort -integer -index 2 [scan_flops]]
set count [llength $flops]
set chain_count [llength $::scan_chains]
if {$count < $chain_count} {
  error "scan: $count scan flops for $chain_count chains"
}
set lengths {}
for {set part 0} {$part < $chain_count} {incr part} {
  set chain [lindex $::scan_chains $part]
  set band [lrange $flops [expr {$part * $count / $chain_count}] [expr {($part + 1) * $count / $chain_count - 1}]]
  set rows [lmap flop [lsort -integer -index 1 $band] {list [lindex $flop 0] [lindex $flop 2] [lindex $flop 1]}]
  set half [expr {[llength $rows] / 2}]
  set order [concat \
    [serpentine [lrange $rows 0 [expr {$half - 1}]] [dbu 4.0] -increasing] \
    [serpentine [lrange $rows $half end] [dbu 4.0] -decreasing]]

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
puts "scan: $count flops in chains $::scan_chains of $lengths"

# Lockup latches between lanes. Each lane has its own clock tree, so chains 0 to 3 hold their bit in a latch
# that is open while clk is low on the way from one lane to the next. The latch stands beside the receiving
# lane's scan_in pin, which the loop below moves into the spine.
set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster $::lockup_master]
if {$latch_master eq "NULL"} {
  error "scan: no lockup latch $::lockup_master"
}
set lanes [lmap role {lane0 lane1 lane2 lane3} {role_macro $role}]
set latches 0
for {set chain 0} {$chain < 4} {incr chain} {
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set lane [lindex $lanes $index]
    set scan_in [$lane findITerm scan_in\[$chain\]]
    set chain_net [$scan_in getNet]
    if {$chain_net eq "NULL"} {
      error "scan: [$lane getName]/scan_in\[$chain\] is open"
    }
    set name scan_lockup_chain${chain}_lane${index}
    set latch [odb::dbInst_create $block $latch_master $name]
    set latched [odb::dbNet_create $block ${name}_net]
    $scan_in disconnect
    $scan_in connect $latched
    [$latch findITerm D] connect $chain_net
    [$latch findITerm Q] connect $latched
    [$latch findITerm CLK] connect [[$lane findITerm clk] getNet]
    set pin [$scan_in getBBox]
    $latch setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $latch setPlacementStatus PLACED
    incr latches
  }
}
puts "scan: $latches lockup latches between lanes"

# End registers of chains 0 to 3. Global placement can leave a register anywhere on the line from u_lane3 to
# its pin, so each register and the inverter behind it are moved beside scan_out, where the legalizer gives
# them a site in the band.
set core [$block getCoreArea]
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  set net [$port getNet]
  set cells {}
  set register NULL
  while {$register eq "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan: no end register drives scan_out\[$chain\]"
    }
    lappend cells $driver
    if {[string match DFFHQN* [[$driver getMaster] getName]]} {
      set register $driver
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan: scan_out\[$chain\] is driven by [$driver getName], not by a register through buffers"
    }
    set net [[lindex $inputs 0] getNet]
  }

  # The buffers that timing-driven placement put on the long port net serve no purpose beside the pin, so
  # the loads of each buffer's output move to its input and the buffer goes.
  set kept {}
  set removed 0
  foreach inst $cells {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend kept $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }

  set pin [$port getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  foreach inst $kept {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "scan: [$register getName] and [expr {[llength $kept] - 1}] cells moved beside scan_out\[$chain\],\
    $removed buffers removed"
}

move_off_keepouts

# buffers that timing-driven placement added have no supply yet
global_connect

estimate_parasitics -placement
