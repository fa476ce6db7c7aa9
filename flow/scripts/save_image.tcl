read_db $::env(FLOW_OUT)/5_place.odb

# The straps hide the cells in a picture, so they are removed from this
# session's copy of the database, which is never written.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 600.0}] $::env(IMAGE)
