# Setup repair against ideal clocks

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement

report_worst_slack -max
report_design_area

source $::env(FLOW_DIR)/save.tcl
