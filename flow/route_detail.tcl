# Detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

set reports $::env(REPORT_DIR)
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
puts "detailed route: [check_antennas -report_file $reports/antenna_routed.rpt] nets break an antenna rule"
puts "detailed route: [check_wiring] wiring faults"

source $::env(FLOW_DIR)/save.tcl
