# Antenna check on the global routes, and repair where a rule is broken

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

# The kit has no diode cell, so a repair can only bridge to a higher layer.
set violations [check_antennas -report_file $::env(REPORT_DIR)/antenna_global.rpt]
puts "antenna: $violations nets break a rule on the global routes"
if {$violations > 0} {
  global_route -start_incremental
  repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  global_route -end_incremental
  puts "antenna: [check_antennas] nets left after repair"
}

source $::env(FLOW_DIR)/save.tcl
