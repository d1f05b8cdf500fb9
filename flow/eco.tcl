# Changes on the routed design, from the file that ECO_EDITS names

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

# With no edits the routed design passes through unchanged, so a rerun of
# the router is spared.
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
if {$edits ne ""} {
  source $::env(FLOW_DIR)/net_pins.tcl
  set block [ord::get_db_block]
  set before [net_pin_sets $block]

  global_route -start_incremental
  source $edits
  detailed_placement
  global_route -end_incremental

  # Nets whose pin set changed lose their wires and are routed again.
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && (![dict exists $before $name] || [dict get $before $name] ne [net_pin_set $net])} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
} else {
  puts "eco: no edits"
}

source $::env(FLOW_DIR)/save.tcl
