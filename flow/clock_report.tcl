# Insertion delay and skew at the registers and memory clock pins, by tree and clock-gate level, at one corner

set corner $::env(CLOCK_CORNER)

# the corner's cells; the memories have one view for all corners
set libraries {}
foreach file $::env(LIB_FILES) {
  set file [string map [list _SS_ _${corner}_] $file]
  read_liberty $file
  lappend libraries $file
}
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func -mode func -liberty $libraries
define_scene shift -mode shift -liberty $libraries

# A routed database is extracted, any other estimated from its placement
# with the extraction rules that sign-off extracts with.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/clock_report_$corner.spef
  read_spef $::env(REPORT_DIR)/clock_report_$corner.spef
} else {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  estimate_parasitics -placement
}

# Rising-edge arrival at a pin, midway between early and late, as
# {clock time} pairs. Derates are included, as sign-off counts them.
proc arrivals {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

# Clock port and clock gates above a clock net, the port's side first,
# through the tree's buffers and inverters.
proc gate_path {net} {
  set key [$net getName]
  if {[info exists ::gate_paths($key)]} {
    return $::gate_paths($key)
  }
  set path ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set path [list [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {$path eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set path [gate_path [[$inst findITerm CLK] getNet]]
      if {$path ne ""} {
        lappend path $inst
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set path [gate_path [[$inst findITerm A] getNet]]
    }
  }
  set ::gate_paths($key) $path
  return $path
}

# A unit gate's wrapper sits in the top module. Every other gate, inside a
# unit or a memory wrapper, gates a bank of registers or a memory.
proc level {gates kind} {
  set unit 0
  set inner 0
  foreach gate $gates {
    if {[llength [split [$gate getName] .]] <= 2} {
      incr unit
    } else {
      incr inner
    }
  }
  set inner_name [expr {$kind eq "memory" ? "memory" : "bank"}]
  if {$unit && $inner} {
    return "unit+$inner_name"
  } elseif {$unit} {
    return unit
  } elseif {$inner} {
    return $inner_name
  }
  return free
}

# The database escapes the brackets of flat names, the timer does not.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# sinks as {pin tree level kind}; the timer counts the memories as
# registers too
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [$block findInst [db_name [get_full_name [get_property $pin instance]]]]
  if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set path [gate_path [$iterm getNet]]
  lappend sinks [list $pin [lindex $path 0] [level [lrange $path 1 end] register] register]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^[rw]?clk$} $name] && [$iterm getNet] ne "NULL"} {
      set path [gate_path [$iterm getNet]]
      set pin [get_pins [string map {\\ ""} [$inst getName]]/$name]
      lappend sinks [list $pin [lindex $path 0] [level [lrange $path 1 end] memory] memory]
    }
  }
}

set levels {free unit bank unit+bank memory unit+memory}
set report [open $::env(REPORT_DIR)/clock_report_$corner.rpt w]
puts $report [format "%-6s %-6s %-10s %-8s %-12s %6s %8s %8s %8s %7s %8s" \
  corner mode clock tree level sinks "min ps" "mean ps" "max ps" "skew" "offset"]
foreach scene {func shift} {
  array unset times
  array unset memory_times
  foreach sink $sinks {
    lassign $sink pin tree level kind
    foreach {clock time} [arrivals $scene $pin] {
      lappend times($clock,$tree,$level) $time
      if {$kind eq "register"} {
        lappend times($clock,$tree,all) $time
      } else {
        lappend memory_times($clock,$tree) [list [get_full_name $pin] $time]
      }
    }
  }

  # each level against the mean of all registers of its tree
  foreach key [lsort [array names times *,all]] {
    lassign [split $key ,] clock tree
    set values $times($key)
    set tree_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach level [linsert $levels 0 all] {
      if {![info exists times($clock,$tree,$level)]} {
        continue
      }
      set values [lsort -real $times($clock,$tree,$level)]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [lindex $values 0]
      set high [lindex $values end]
      puts $report [format "%-6s %-6s %-10s %-8s %-12s %6d %8.1f %8.1f %8.1f %7.1f %+8.1f" \
        $corner $scene $clock $tree $level [llength $values] $low $mean $high [expr {$high - $low}] \
        [expr {$mean - $tree_mean}]]
    }
    if {[info exists memory_times($clock,$tree)]} {
      foreach pair [lsort -index 0 $memory_times($clock,$tree)] {
        lassign $pair name time
        puts $report [format "    %-40s %8.1f %+8.1f" $name $time [expr {$time - $tree_mean}]]
      }
    }
  }
}
close $report

# bank gates' branches against the flops that launch into them
source $::env(FLOW_DIR)/clock_branches.tcl
set rows [branch_offsets func [bank_gates]]
set branches [open $::env(REPORT_DIR)/clock_branches_$corner.rpt w]
puts $branches [format "%-60s %6s %6s %8s %8s %7s" gate sinks starts capture launch offset]
set within 0
set worst 0.0
set offsets {}
foreach row [lsort -real -decreasing -index 3 [lmap row $rows {linsert $row 3 [expr {[lindex $row 3] - [lindex $row 4]}]}]] {
  lassign $row gate capture launch offset capture_mean launch_mean
  puts $branches [format "%-60s %6d %6d %8.1f %8.1f %+7.1f" [$gate getName] $capture $launch $capture_mean $launch_mean $offset]
  incr within [expr {abs($offset) <= 2.0}]
  set worst [expr {max($worst, abs($offset))}]
  lappend offsets $offset
}
close $branches
set report [open $::env(REPORT_DIR)/clock_report_$corner.rpt a]
puts $report [format "%-6s bank branches against their launching flops: %d, %d within 2 ps, mean %+.1f ps, worst %.1f ps" \
  $corner [llength $rows] $within [expr {[tcl::mathop::+ {*}$offsets] / max(1, [llength $offsets])}] $worst]
close $report
