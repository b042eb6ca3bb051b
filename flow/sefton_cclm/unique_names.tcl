# The flow's own clock buffers and lockup latches name their nets apart, so this finds nothing on a database built
# since; one built before (top-15) gets its nets renamed here.
source [file join [file dirname [info script]] .. lib util.tcl]
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
puts "names: [rename_instance_named_nets $block] nets renamed"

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
