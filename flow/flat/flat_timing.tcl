set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}]
    error "flat timing: $variable ($path) is missing"
  }
  return $::env($variable)
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc note {file text} {
  set stream [open $file a]
  puts $stream $text
  close $stream
}

# Liberty of one corner. The kit's clock gates pass the clock only while ENA or SE is high, a condition that the
# timer does not resolve under case analysis, so in scan_shift every flop behind a gate was unclocked (78,141
# endpoints in flat-02). The sequential cells come from a copy of their libraries without that condition.
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
    SIMPLE_%_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT_$process] $group]
  }
  set ::env(FLAT_SEQ_LIB) $::env(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  read_liberty [input_file FLAT_SEQ_LIB]
}

# the memories have a typical view only, read at both corners
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# the lane module is defined once and instantiated four times
read_verilog [input_file FLAT_LANE_NETLIST]
read_verilog [input_file FLAT_TOP_NETLIST]
link_design -no_black_boxes sefton_cclm

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  if {[llength [get_cells -quiet $lane/*]] == 0} {
    error "flat timing: $lane holds no cells, so the lane netlist was not linked into it"
  }
}

# parasitics, each lane copy at its own path
set top_spef [input_file FLAT_TOP_SPEF]
read_spef $top_spef
set origin [list "top [file tail $top_spef]"]
foreach lane $lanes {
  set spef [input_file FLAT_[string toupper [string range $lane 2 end]]_SPEF]
  read_spef -path $lane $spef
  lappend origin "$lane [file tail $spef]"
}

# Every net that reaches a load must be annotated. The tool also lists drivers of nothing (unused memory
# outputs and top inputs), which are left out.
set annotation $reports/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set unannotated {}
set stream [open $annotation]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  lappend unannotated $name
  if {[llength $unannotated] == 20} break
}
close $stream
if {[llength $unannotated]} {
  error "flat timing: nets with loads have no parasitics, among them those driven by [join $unannotated {, }]"
}

# clocks are propagated only where both levels have their tree
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc sdc/sefton_cclm_$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the lane's memories carry the same derate for their typical view as the top's memory
set typical_only_macros {fakeregfile_64x64 fakeregfile_128x64}
source sdc/cclm_derates.sdc

set header "flat timing at the $corner corner, mode $mode, $clocks clocks\nparasitics: $::env(FLAT_PARASITICS_NOTE)\nspef: [join $origin {, }]\n"

# whole design
set summary $reports/summary.rpt
note $summary $header
report_tns -max -digits 1 >> $summary
report_worst_slack -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_worst_slack -min -digits 1 >> $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $summary
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $summary
check_setup -verbose > $reports/check_setup.rpt

# an endpoint without a clock or a constraint is never a pass
set stream [open $reports/check_setup.rpt]
set setup_text [read $stream]
close $stream
if {[regexp -line {^Warning: (.*)$} $setup_text -> problem]} {
  error "flat timing: $problem (check_setup.rpt)"
}

set stream [open $reports/slack.tsv w]
puts $stream "corner\tmode\tclocks\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
puts $stream [join [list $corner $mode $clocks [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] \
  [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]]] \t]
close $stream

# worst paths across each lane edge and inside each copy
set paths $reports/paths.rpt
note $paths $header
set worst [open $reports/paths.tsv w]
puts $worst "lane\tway\tcheck\tslack_ps\tstartpoint\tendpoint"
set fields {capacitance slew input_pin net}
foreach lane $lanes {
  set cells [get_cells $lane/*]
  set ways [list \
    into [list -through [get_pins -of_objects [get_cells $lane] -filter "direction == input && name != clk"]] \
    out [list -through [get_pins -of_objects [get_cells $lane] -filter "direction == output"]] \
    inside [list -from $cells -to $cells]]
  foreach {way selection} $ways {
    foreach check {max min} {
      note $paths "\n$lane, [dict get {max setup min hold} $check], $way"
      report_checks -path_delay $check {*}$selection -group_path_count 3 -endpoint_path_count 1 -fields $fields \
        -digits 1 >> $paths
      foreach end [find_timing_paths -path_delay $check {*}$selection -group_path_count 1] {
        puts $worst [join [list $lane $way $check [format %.1f [get_property $end slack]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
      }
    }
  }
}
close $worst

# Mean clock arrival at a copy's registers, midway between early and late, which the lane's port budgets
# count from. Ideal clocks arrive at 0.
proc clock_mean {lane} {
  if {$::clocks ne "propagated"} {
    return 0.0
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![string match $lane/* [get_full_name $pin]]} continue
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} continue
    set sum [expr {$sum + ([$late arrival] + [$early arrival]) / 2}]
    incr count
  }
  if {!$count} {
    error "flat timing: no clocked register found in $lane"
  }
  return [expr {$sum / $count}]
}

# Leaf pins of a port inside the copy: the loads of an input, or the driver of an output and the lane's own
# loads on its net.
proc inside_pins {port lane} {
  set edge {}
  set loads {}
  set direction [get_property $port direction]
  set connected [$port connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {![$pin is_leaf] || ![string match $lane/* [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq $direction} {
      lappend edge $pin
    } elseif {$direction eq "output"} {
      lappend loads $pin
    }
  }
  $connected finish
  return [list $edge $loads]
}

# {arrival required slack} in ps of the worst path through a leaf pin, empty without a constrained path
proc vertex_path {pin check} {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $check]
  if {$path eq "NULL" || abs([$path slack]) > 1e-6} {
    return {}
  }
  return [list [ps [$path arrival]] [ps [$path required]] [ps [$path slack]]]
}

# The same through the port itself, for a driver that also feeds the lane's own logic: its worst path at the
# pin may then stay inside the lane.
proc port_path {port pin check} {
  set end [lindex [find_timing_paths -path_delay $check -through $port -group_path_count 1] 0]
  if {$end eq ""} {
    return {}
  }
  set slack [get_property $end slack]
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      set arrival [get_property $point arrival]
      set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
      return [list [format %.1f $arrival] [format %.1f $required] [format %.1f $slack]]
    }
  }
  error "flat timing: the path through [get_full_name $port] misses its driver [get_full_name $pin]"
}

# A lane output whose worst path ends at a latch is held to the latch's closing edge, so its figure gains the
# borrow that the latch still allows. The latch takes the data while it is open and passes the time it borrows to
# the next lane's input, whose arrival counts it. Without this, a latch that borrows has slack 0, and the output's
# outside part reads as the whole rest of the period.
proc latch_room {port check} {
  if {$check ne "max" || [get_property $port direction] ne "output"} {
    return 0.0
  }
  set end [lindex [find_timing_paths -path_delay max -through $port -group_path_count 1] 0]
  if {$end eq "" || ![$end is_latch_check]} {
    return 0.0
  }
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  if {![regexp {max time borrow\s+(-?[0-9.]+)} $text -> most] || ![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> actual]} {
    error "flat timing: the latch at the end of [get_full_name $port] reports no borrowing figures"
  }
  return [expr {$most - $actual}]
}

# port figures of every copy at the lane's edge
sta::find_requireds
set stream [open $reports/ports.part w]
puts $stream "lane\tport\tdirection\tcheck\tclock_mean_ps\tarrival_ps\trequired_ps\tslack_ps\tpin"
foreach lane $lanes {
  set mean [ps [clock_mean $lane]]
  foreach port [get_pins -of_objects [get_cells $lane] -filter "name != clk"] {
    set direction [get_property $port direction]
    lassign [inside_pins $port $lane] edge loads
    foreach check {max min} {
      set worst {}
      set room [latch_room $port $check]
      foreach pin $edge {
        set figures [expr {[llength $loads] ? [port_path $port $pin $check] : [vertex_path $pin $check]}]
        if {[llength $figures] && $room != 0} {
          lassign $figures arrival required slack
          set figures [list $arrival [format %.1f [expr {$required + $room}]] [format %.1f [expr {$slack + $room}]]]
        }
        if {[llength $figures] && (![llength $worst] || [lindex $figures 2] < [lindex $worst 2])} {
          set worst [list {*}$figures [get_full_name $pin]]
        }
      }
      if {![llength $worst]} {
        set worst {- - - -}
      }
      puts $stream [join [list $lane [get_property $port name] $direction $check $mean {*}$worst] \t]
    }
  }
}
close $stream

# written last, so that make sees a finished session only
file rename -force $reports/ports.part $reports/ports.tsv
