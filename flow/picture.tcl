# Picture of the placed design, from its DEF

foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, and display controls need the GUI, so the
# grid's wires go from this session's copy before drawing.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width $::env(PICTURE)
