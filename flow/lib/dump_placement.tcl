read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  # the unit is the name up to the first hierarchy separator, and a clock buffer's escaped one is none
  if {![regexp {^((?:[^\\/]|\\.)+)/} [$inst getName] -> group]} {
    set group top
  }
  puts $out "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
