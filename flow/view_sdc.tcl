# A mode's constraints as applied to the final layout, without the driving cell

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUTPUT)
