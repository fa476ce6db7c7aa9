set stage 5_place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_db $::env(FLOW_OUT)/$stage.odb

# The straps and the M6 supply pins cover the cells, so the straps are removed
# from this session's copy of the database, which is never written, and M6 is
# not drawn.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Cells under about one pixel high are not drawn, so the picture is rendered
# at 0.08 um a pixel and scaled down to 550 pixels high, in 32 colours to keep
# the file small.
set full [file rootname $::env(IMAGE)]_full.png
save_image -resolution 0.08 -display_option {Layers/M6 false} $full
exec convert $full -resize x550 -colors 32 $::env(IMAGE)
file delete $full
