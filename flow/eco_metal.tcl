# Metal-only ECO on the routed layout: the edits of ECO_CHANGE, the changed nets routed again, fill kept

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
source $::env(FLOW_DIR)/net_pins.tcl

set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set report [open $eco_dir/eco.rpt w]
set ::eco_notes {}

proc report_line {channel text} {
  puts "eco: $text"
  puts $channel $text
}

proc slack_figures {} {
  return [list [worst_slack -max -scene func_slow] [worst_slack -min -scene func_fast] [worst_slack -min -scene shift_fast]]
}

# worst slack through a net's pins over every scene, or "-" where none is timed
proc net_slack {net side} {
  set worst ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

# sign-off parasitics: the slow corner's for setup, the fast corner's for hold
foreach {scene corner} {func_slow SS shift_slow SS func_fast FF shift_fast FF} {
  read_spef -corner $scene $::env(ECO_SPEF_DIR)/$corner.spef
}
set before_signoff [slack_figures]
# the start again on the extraction that the change is judged with, so that
# before and after compare like with like; the timer takes the extraction
# through a SPEF, as it does after the change
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/start.spef
read_spef $eco_dir/start.spef
set before [slack_figures]

# the start, by name
set pins_before [net_pin_sets $block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  dict set places $name [$inst getLocation]
}

global_route -start_incremental
source $::env(ECO_CHANGE)

set added {}
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } else {
    lappend unchanged $inst
  }
}
set removed {}
dict for {name master} $masters {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

# Unchanged cells are locked while new and resized cells are legalized, and
# then get their own status back, so that the start placement stays as it is.
set status {}
foreach inst $unchanged {
  lappend status [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged old $status {
  $inst setPlacementStatus $old
}
set moved {}
foreach inst $unchanged {
  if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved] > 0} {
  error "eco: [llength $moved] unchanged cells moved in legalization, first [lindex $moved 0]"
}

# Nets whose pin set changed, or that reach a new, resized or moved cell,
# lose their wires and are routed again.
set touched [dict create]
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $touched $name] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pin_set $net]} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Detailed routing can stop on a pin that has no access point left
# (DRT-1231) on a net that the edits never touched, next to the new wires.
# Such a net loses its wires too and the route is run again, a bounded
# number of times.
set access_nets {}
set rounds $::env(ECO_ACCESS_ROUNDS)
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $round > $rounds} {
    error "eco: detailed route failed in round $round: $message"
  }
  set blocked {}
  foreach {match pin} [regexp -all -inline {No access point for ([^\s.]+(?:\.[^\s.]+)*)} $message] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash > 0 && $inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    } else {
      set net [[$block findBTerm $pin] getNet]
    }
    set name [$net getName]
    if {$name in $rerouted} {
      error "eco: pin $pin of the changed net $name has no access point"
    }
    if {$name ni $blocked} {
      lappend blocked $name
    }
  }
  if {[llength $blocked] == 0} {
    error "eco: no pin named in the router's message: $message"
  }
  global_route -start_incremental
  foreach name $blocked {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend access_nets $name
    lappend rerouted $name
  }
  global_route -end_incremental
  puts "eco: round $round, [llength $blocked] nets without access point routed again"
}

set antenna [check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt]
set wiring [check_wiring]
drt::check_drc -output_file $::env(REPORT_DIR)/eco_drc_check.rpt
set channel [open $::env(REPORT_DIR)/eco_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel

# Extraction drops the router's patches, so the files are written first.
write_db $::env(STAGE_OUTPUT).odb
write_def $eco_dir/final.def
write_verilog -remove_cells $::env(NETLIST_LEAVE_OUT) $eco_dir/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
set after [slack_figures]

# report of the change
report_line $report "start [file normalize $::env(STAGE_INPUT)], edits $::env(ECO_CHANGE)"
foreach note $::eco_notes {
  report_line $report $note
}
report_line $report "cells added [llength $added]"
foreach inst $added {
  report_line $report "  [$inst getName] [[$inst getMaster] getName]"
}
report_line $report "cells changed [llength $changed]"
foreach inst $changed {
  report_line $report "  [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
}
report_line $report "cells removed [llength $removed]"
foreach name $removed {
  report_line $report "  $name"
}
# spare cells that the change put to use: those whose inputs left their tie
# nets or whose outputs joined a net
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![string match spare_* [$net getName]] || ($net ne "NULL" && [$iterm isOutputSignal])} {
      lappend used "[$inst getName] [[$inst getMaster] getName]"
      break
    }
  }
}
report_line $report "spare cells put to use [llength $used]"
foreach line $used {
  report_line $report "  $line"
}
report_line $report "nets rerouted [llength $rerouted] (worst setup and hold through each after, ps)"
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    report_line $report "  $name removed"
  } else {
    report_line $report "  $name [net_slack $net max] [net_slack $net min]"
  }
}
report_line $report "nets without access point (DRT-1231) [llength $access_nets]"
foreach name $access_nets {
  report_line $report "  $name"
}
report_line $report "antenna $antenna, wiring faults $wiring, design rule violations $violations"
report_line $report [format "%-22s %12s %10s %10s %10s" "worst slack (ps)" "start, SPEF" start after change]
foreach label {"setup func SS" "hold func FF" "hold shift FF"} signoff $before_signoff old $before new $after {
  report_line $report [format "%-22s %12.1f %10.1f %10.1f %+10.1f" $label $signoff $old $new [expr {$new - $old}]]
}
report_line $report "start, SPEF: the start on the sign-off's parasitics; start and after: extracted in this stage with the extraction rules"
close $report

if {$antenna > 0 || $wiring > 0 || $violations > 0} {
  error "eco: the routed change is not clean"
}
