# The lockup latches and the top's own clock buffers drive nets of their own names. Verilog keeps instances and
# nets in one name space, so the written netlist cannot be read back and a SPEF node such as name:18 is taken for
# a pin. Each such net gets a suffix; wires and connections stay as they are.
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
