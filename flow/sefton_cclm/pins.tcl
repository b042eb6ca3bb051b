set block [ord::get_db_block]

# nearest track of a vertical layer, in dbu
proc on_track {layer x} {
  set tracks [track_grid $layer]
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  return [expr {$origin + $step * round(double($x - $origin) / $step)}]
}

proc track_step {layer} {
  set tracks [track_grid $layer]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

proc place_south_pin {pin layer x} {
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set x [on_track $layer $x]
  place_pin -pin_name $pin -layer $layer -location [list [um $x] 0] -pin_size [list $width 0.5] -force_to_die_boundary
  return $x
}

# pin list, west to east
set stream_pins {}
set control_pins {}
set handle [open $::env(PINLIST)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "order,*" $line]} {
    continue
  }
  lassign [split $line ","] order pin group direction edge layer
  if {$edge ne "south"} {
    error "pins: $pin is listed on the $edge edge, the floorplan places the south edge only"
  }
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pins: $pin is in the pin list but not a port"
  }
  if {$group eq "control"} {
    lappend control_pins [list $pin $layer]
  } else {
    lappend stream_pins [list $pin $layer]
  }
}
close $handle
set listed [expr {[llength $stream_pins] + [llength $control_pins]}]
set ports [llength [$block getBTerms]]
if {$listed != $ports} {
  error "pins: the pin list has $listed pins and the top $ports ports"
}

# stream window centred under the spine, four M7 tracks apart, M5 and M7 in turn
set stream_step [expr {4 * [track_step M7]}]
set x [expr {([[$block getDieArea] dx] - ([llength $stream_pins] - 1) * $stream_step) / 2}]
set placed {}
foreach entry $stream_pins {
  lappend placed [place_south_pin {*}$entry $x]
  set x [expr {$x + $stream_step}]
}

# control pins east of the window, four M5 tracks apart
set control_step [expr {4 * [track_step M5]}]
foreach entry $control_pins {
  lappend placed [place_south_pin {*}$entry $x]
  set x [expr {$x + $control_step}]
}

set stream_count [llength $stream_pins]
puts [format "pins: %d stream pins from %.3f to %.3f um, %d control pins from %.3f to %.3f um" $stream_count \
  [um [lindex $placed 0]] [um [lindex $placed $stream_count-1]] \
  [llength $control_pins] [um [lindex $placed $stream_count]] [um [lindex $placed end]]]
