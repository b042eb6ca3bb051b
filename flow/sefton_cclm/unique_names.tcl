# A net named like an instance makes the written netlist unreadable, and a SPEF node such as name:18 is taken for a
# pin. The flow's own clock buffers and lockup latches name their nets apart, so this finds nothing on a database
# built since; one built before (top-15) gets the same suffix here. Wires and connections stay as they are.
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  $net rename ${name}_net
  incr renamed
}
puts "names: $renamed nets renamed"
set left 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    incr left
  }
}
if {$left} {
  error "names: $left nets still share an instance's name"
}
write_db $::env(NAMES_ODB)
