# Filler cells in every gap of the rows

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/save.tcl
