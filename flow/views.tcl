# Hand-off views of the final layout at one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# The cells' views of this corner; the memories have one view for all.
foreach file $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}
read_db $::env(STAGE_INPUT)

# The SDC without its set_driving_cell line, which the timing model would
# otherwise add to every arc and so hide hold at the chip level.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# each arc timed alone, as sign-off times it
source $::env(VIEW_TIMING_TCL)

write_timing_model -library_name pucch_rx_$corner -cell_name pucch_rx $views/pucch_rx_$corner.lib

# corner-free views, written with the slow one
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/pucch_rx.lef
  write_sdc -no_timestamp $views/pucch_rx_func.sdc
}
