# Port slacks of the block at one corner, flat from the layout or through its
# timing model in a wrapper, written as lines of a TSV file

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set out [open $::env(VIEWS_OUTPUT) w]

proc emit {args} {
  puts $::out [join $args \t]
}

# the corner's cells; the memories have one view for all corners
foreach file $::env(LIB_FILES) {
  read_liberty [string map [list _SS_ _${corner}_] $file]
}

if {$mode eq "flat"} {
  foreach file $::env(LEF_FILES) {
    read_lef $file
  }
  read_def $::env(VIEWS_DEF)
  read_spef $::env(VIEWS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
} else {
  read_liberty $::env(VIEWS_LIBERTY)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design pucch_rx_wrapper
  # With no tree built, the SDC counts the budgets from the clock at the
  # block's pin. The comparison moves them to the flat reference register.
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
}

# Port groups, without clocks, resets and the pins held by case analysis.
# Paths within the port's own clock are compared; paths into or out of the
# other clock fall under the crossing's set_max_delay and are listed apart.
set skipped {clk reg_clk rst_n reg_rst_n scan_en scan_mode}
foreach group {re desc reg llr uci scan} {
  set own [expr {$group eq "reg" ? "reg_clk" : "clk"}]
  set other [expr {$group eq "reg" ? "clk" : "reg_clk"}]
  foreach direction {input output} {
    set ports {}
    foreach port [get_ports ${group}_*] {
      set name [get_full_name $port]
      if {$name ni $skipped && [get_property $port direction] eq $direction} {
        lappend ports $port
      }
    }
    if {![llength $ports]} {
      emit error $group $direction "no ports"
      continue
    }
    foreach {scope clock} [list own $own crossing $other] {
      foreach check {setup hold} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $ports -to [get_clocks $clock] -path_delay $side -group_path_count 1 -sort_by_slack]
        } else {
          set ends [find_timing_paths -from [get_clocks $clock] -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
        }
        if {![llength $ends]} {
          if {$scope eq "own"} {
            emit error $group $direction "no $check path"
          }
          continue
        }
        set worst [lindex $ends 0]
        emit slack $group $direction $check $scope [get_property $worst slack] \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
      }
    }
  }
}

# clock arrival, flat at the registers and through the model
sta::worst_slack_cmd max
foreach clock {clk reg_clk} {
  if {$mode eq "flat"} {
    emit mean $clock [mean_clock_arrival $clock]
    set pin [lindex [at_mean_arrival $clock] 3]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set arrival ""
      set tags {}
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lappend tags [$path tag]
        if {[string match "* $clock ^ (clock *" [$path tag]]} {
          set arrival [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
      if {$arrival eq ""} {
        emit error $clock reference "no rising clock arrival at [get_full_name $pin]: $tags"
      } else {
        emit reference $clock $side $arrival [get_full_name $pin]
      }
    }
  } else {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
    if {![regexp {\n\s*(\S+)\s+(\S+)\s+latency\n} $text -> early late]} {
      emit error $clock latency "no insertion delay"
      continue
    }
    emit insertion $clock $early $late
  }
}
close $out
