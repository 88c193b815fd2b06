read_db $::env(PICTURE_ODB)

# Supply straps would hide the cells, so the picture's copy leaves them out
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
write_def $::env(PICTURE_DEF)
