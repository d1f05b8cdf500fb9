# Global routing, then repair against the routes' parasitics

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

# Capacity cut by layer, from the congestion map of the first full runs
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The register files' pins are 24 nm squares beside their own M4 rails. A
# via dropped onto one from M5 inside the macro lands too close to a rail,
# so M5 is kept clear over a strip along their pin edge and the pins are
# reached on M4 from outside.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set strip [expr {round($::env(PIN_EDGE_KEEPOUT) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(PIN_EDGE_KEEPOUT_MASTERS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set west 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getBBox] xMin] == [$box xMin]} {
      set west 1
      break
    }
  }
  if {$west} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  }
}

set reports $::env(REPORT_DIR)
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repairs move cells, so the routes they touch are redone at the end.
global_route -start_incremental

# Slew repair passes over nets that case analysis holds constant, yet the
# scan enable tree switches on the tester and sign-off holds it to the
# limits. Case analysis is lifted for the repair and the constraints are
# read again after it.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $::env(CASE_FREE_PORTS)]
}
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
# SLVT cells that their paths don't need go back to LVT, ahead of hold
# repair, which then counts their slower edges.
source $::env(FLOW_DIR)/vt_recover.tcl
vt_recover $::env(VT_RECOVER_SLACK)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_slack.rpt
report_tns >> $reports/global_route_slack.rpt
report_worst_slack -min >> $reports/global_route_slack.rpt
report_tns -min >> $reports/global_route_slack.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -path_delay min_max -scenes $scene -format end -group_path_count 3 >> $reports/global_route_slack.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area

# Detailed routing starts only from a global route that nearly meets setup
# at the slow corner (ps).
set setup [worst_slack -max -scene func_slow]
if {$setup < $::env(ROUTE_START_SLACK)} {
  error [format "global route: setup slack %.1f ps at the slow corner is below %s ps" $setup $::env(ROUTE_START_SLACK)]
}

source $::env(FLOW_DIR)/save.tcl
