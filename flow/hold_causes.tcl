# Hold buffer chains of the final layout, each with its worst hold path at the fast corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl
# A routed stage is read with its extraction, an earlier one estimated from
# its global routes, with its netlist written beside the report.
if {$::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} else {
  estimate_parasitics -global_routing
  write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $::env(HOLD_NETLIST)
}

# Rising-edge clock arrival at a pin, midway between early and late as in
# the clock report, so that launch and capture compare without the derates
proc clock_arrival {scene pin clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text match early late]} {
    return [format %.1f [expr {($early + $late) / 2.0}]]
  }
  return ""
}

# The database escapes the brackets of flat names, the timer does not.
proc plain {name} {
  string map {\\ ""} $name
}

set csv [open $::env(HOLD_CSV) w]
puts $csv "buffers,loads,mode,startpoint,endpoint,launch_ps,capture_ps,slack_ps"

set chains 0
foreach head [[ord::get_db_block] getInsts] {
  if {![string match hold* [$head getName]]} {
    continue
  }
  set driver ""
  foreach iterm [[[$head findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {[string match hold* $driver]} {
    continue
  }

  # the run of hold buffers below the head, and the buffers that leave it
  set buffers {}
  set ends {}
  set loads {}
  set queue [list $head]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    lappend buffers [$buffer getName]
    set net [[$buffer findITerm Y] getNet]
    set next 0
    set others 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          lappend queue $load
          incr next
        } else {
          lappend loads [plain [$load getName]]/[[$iterm getMTerm] getName]
          incr others
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
        incr others
      }
    }
    if {$others || !$next} {
      lappend ends [$buffer getName]
    }
  }

  # Nearly every chain has one end. A branched chain is asked once an end,
  # so that every branch must have a timed path of its own. Shift has the
  # tester clock alone, and a path that is as tight in both modes is marked
  # both.
  set worst ""
  set slacks {}
  foreach end $ends {
    set paths [find_timing_paths -path_delay min -through [get_pins $end/Y] -scenes {func_fast shift_fast}]
    if {![llength $paths]} {
      error "hold_causes: no timed hold path through $end/Y"
    }
    foreach path $paths {
      set slack [format %.2f [get_property $path slack]]
      set path_mode [expr {[get_name [get_property $path endpoint_clock]] eq "tester_clk" ? "shift" : "func"}]
      if {![dict exists $slacks $path_mode] || $slack < [dict get $slacks $path_mode]} {
        dict set slacks $path_mode $slack
      }
      if {$worst eq "" || $slack < $worst_slack} {
        set worst $path
        set worst_slack $slack
        set scene ${path_mode}_fast
      }
    }
  }
  set mode [lindex [split $scene _] 0]
  if {[dict size $slacks] == 2 && [dict get $slacks func] == [dict get $slacks shift]} {
    set mode both
  }

  set start [get_property $worst startpoint]
  set launch ""
  if {![get_property $start is_port]} {
    set clock_pin [get_pins -of_objects [get_property $start instance] -filter is_register_clock]
    if {[llength $clock_pin] == 1} {
      set launch [clock_arrival $scene $clock_pin [get_name [get_property $worst startpoint_clock]]]
    }
  }
  set capture ""
  set clock_pin [get_property $worst endpoint_clock_pin]
  if {$clock_pin ne ""} {
    set capture [clock_arrival $scene $clock_pin [get_name [get_property $worst endpoint_clock]]]
  }
  puts $csv [join [list [join $buffers] [join $loads] $mode [get_full_name $start] [get_full_name [get_property $worst endpoint]] \
    $launch $capture $worst_slack] ,]
  incr chains
}
close $csv
puts "hold_causes: $chains chains"
