# the signal wires of the loaded layout taken away, for a placed view
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
