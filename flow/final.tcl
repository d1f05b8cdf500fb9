# Final DEF and netlist, then timing on extracted parasitics

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

set reports $::env(REPORT_DIR)
set final $::env(FINAL_DIR)
check_placement -verbose
puts "final: [check_wiring] wiring faults"
drt::check_drc -output_file $reports/final_drc.rpt

# Extraction drops the router's patches, so the files are written first.
source $::env(FLOW_DIR)/save.tcl
write_def $final/final.def
write_verilog -remove_cells $::env(NETLIST_LEAVE_OUT) $final/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/final.spef
read_spef $final/final.spef

# worst paths of each mode and corner, then the totals over all
close [open $reports/final_slack.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set channel [open $reports/final_slack.rpt a]
  puts $channel "scene $scene"
  close $channel
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 >> $reports/final_slack.rpt
}
report_worst_slack -max >> $reports/final_slack.rpt
report_tns >> $reports/final_slack.rpt
report_worst_slack -min >> $reports/final_slack.rpt
report_tns -min >> $reports/final_slack.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew > $reports/final_skew.rpt
report_design_area > $reports/final_area.rpt
report_cell_usage >> $reports/final_area.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
