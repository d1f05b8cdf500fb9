# Detailed placement and the reports of the placed design

source $::env(FLOW_DIR)/open.tcl

# Slew repair once more, for the wires that timing repair lengthened
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# a placement that is illegal, leaves an endpoint untimed or a supply pin
# open stops the flow here
check_placement -verbose
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "placement: unconstrained endpoints"
}
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
set reports $::env(REPORT_DIR)
report_worst_slack -max > $reports/place_slack.rpt
report_tns > $reports/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
report_worst_slack -max
report_tns
report_design_area

# threshold voltage mix of the standard cells, taps left out
array set flavour {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![string match TAPCELL* $master]} {
    incr flavour($vt)
  }
}
set cells [expr {$flavour(R) + $flavour(L) + $flavour(SL)}]
set mix [format "cells %d: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * $flavour(L) / $cells}] [expr {100.0 * $flavour(SL) / $cells}]]
puts $mix
set channel [open $reports/place_vt.rpt w]
puts $channel $mix
close $channel

source $::env(FLOW_DIR)/save.tcl
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(STAGE_OUTPUT).v
