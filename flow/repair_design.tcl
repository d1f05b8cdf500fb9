# Port buffers and electrical repair

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
buffer_ports

# Port buffering leaves out the inputs that case analysis holds, but scan_en
# and scan_mode switch on the tester, so they get their buffers by hand.
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_buffer -net_name ${port}_buffered
}
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
source $::env(FLOW_DIR)/spares.tcl

# Global placement draws the ring's read mux up the channels towards the
# read data pins, and legalizing moves it back to the channel mouths by up
# to 90 um. Timing is repaired on the legal placement for that reason.
detailed_placement
report_design_area

source $::env(FLOW_DIR)/save.tcl
