# Clock trees, then setup and hold repair against the built trees

set ::clock_tree_built 0
source $::env(FLOW_DIR)/open_corners.tcl

set block [ord::get_db_block]

# The tree builder gives the memories a tree of their own, which clocks them
# well ahead of their registers and costs hold buffers at every pin. Their
# clock pins come off before the tree is built and join the register tree
# after it. A pin behind its memory's clock gate stays on: the builder
# balances the gate's branch like any other, and buffers the gated net
# itself. Taken off with its gate left empty, it had come 90 ps after the
# registers at SS, since the builder clocks an empty gate early and the
# macro then hung on the gate with one buffer.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend memory_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $memory_pins] memory clock pins set aside"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_inverters

# A memory gate sits a few um from its macro's clock pin, and the tree
# builder still puts a buffer between them, which clocks the macro one stage
# after its registers. The macros' inputs need some 50 ps of hold, so the
# gate, at the strength of the tree's own gates, drives its pin directly and
# the macro's edge comes a stage earlier.
set direct {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set sinks 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr sinks
      }
    }
    set gate_net [[$buffer findITerm A] getNet]
    set gate [$gate_net getFirstOutput]
    if {$sinks != 1 || $gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]]
        || [llength [$gate_net getITerms]] != 2} {
      continue
    }
    lappend direct [list $iterm $buffer $net $gate_net]
  }
}
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach item $direct {
  lassign $item iterm buffer net gate_net
  set gate [[$gate_net getFirstOutput] getInst]
  $gate swapMaster $strong_gate
  $gate setPlacementStatus PLACED
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $gate_net
  puts "clock tree: [[[$gate_net getFirstOutput] getInst] getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] directly"
}

# leaf nets of the tree below a net, through the tree's buffers
proc tree_leaves {name} {
  set block [ord::get_db_block]
  set pending [list [$block findNet $name]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set below {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend below [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $below]} {
      lappend pending {*}$below
    } else {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each memory clock pin gets a buffer of its own, of the same cell as the
# nearest leaf buffer of the tree that it came from and fed by the same net.
# Hanging the pin on the leaf net itself would make that leaf's registers
# late and their edges slow.
foreach pair $memory_pins {
  lassign $pair iterm name
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net [tree_leaves $name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [string match clock_buffer_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  set label [string map {. _ \\ {} [ _ ] _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  if {$best eq ""} {
    # a tree without buffers: the pin goes back on its net
    $iterm connect [$block findNet $name]
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clock_buffer_$label]
  set clock_net [odb::dbNet_create $block clock_$label]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock tree: %s/%s on its own %s beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[$best getMaster] getName] [$best getName]]
}

# In shift both clock ports carry the tester clock, and every path between
# the two trees is timed. The reg_clk tree is small and would reach its
# registers some 270 ps before the clk tree, so a chain of the tree's own
# buffers at its root delays it to the clk tree's mean arrival at the fast
# corner, where hold binds. Cells of the tree's kind keep the two in step at
# the other corners.
# The arrivals are estimated from the extraction rules that sign-off
# extracts with: the platform's wire values put the clk tree's mean arrival
# about 35 ps late at the fast corner (238 ps against 205 extracted in the
# release 1.1 layout), and a chain fitted to them left reg_clk that much
# behind clk.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk func_fast]
set register_arrival [mean_clock_arrival reg_clk func_fast]
puts [format "clock tree: mean arrival at the fast corner, clk %.1f ps, reg_clk %.1f ps" $core_arrival $register_arrival]

set root_net [[$block findBTerm reg_clk] getNet]
lassign [[[lindex [$root_net getITerms] 0] getInst] getLocation] root_x root_y
set micron [$block getDbUnitsPerMicron]
set location [list [expr {double($root_x) / $micron}] [expr {double($root_y) / $micron}]]
set delay_cells {}
set stage_delay 10.0
for {set round 0} {$round < 4} {incr round} {
  set missing [expr {$core_arrival - $register_arrival}]
  set count [expr {int(round($missing / $stage_delay))}]
  if {$count == 0} {
    break
  }
  if {$count > 0} {
    for {set i 0} {$i < $count} {incr i} {
      set cell [insert_buffer -net [$root_net getName] -buffer_cell $::env(CTS_DELAY_BUFFER) -location $location \
        -buffer_name reg_clk_delay -net_name reg_clk_delayed]
      lappend delay_cells $cell
    }
  } else {
    # An empty list would strip every buffer of the design.
    set count [expr {min(-$count, [llength $delay_cells])}]
    if {$count == 0} {
      break
    }
    remove_buffers {*}[lmap cell [lrange $delay_cells end-[expr {$count - 1}] end] {get_full_name $cell}]
    set delay_cells [lrange $delay_cells 0 end-$count]
  }
  estimate_parasitics -placement
  set before $register_arrival
  set register_arrival [mean_clock_arrival reg_clk func_fast]
  if {[llength $delay_cells] > 0 && $register_arrival != $before} {
    set stage_delay [expr {max(2.0, abs(($register_arrival - $before) / double($count)))}]
  }
  puts [format "clock tree: reg_clk delayed by %d cells, %.1f ps at the fast corner" [llength $delay_cells] $register_arrival]
}
foreach inst [$block getInsts] {
  if {[string match reg_clk_delay* [$inst getName]]} {
    [[$inst findITerm Y] getNet] setSigType CLOCK
    $inst setDoNotTouch 1
  }
}
# The repairs that follow work to the platform's estimates again.
platform_wire_rc
estimate_parasitics -placement
puts [format "clock tree: mean arrival at the fast corner on the platform's wire values, clk %.1f ps, reg_clk %.1f ps" \
  [mean_clock_arrival clk func_fast] [mean_clock_arrival reg_clk func_fast]]

# The tree builder leaves a gate with a few dozen registers or fewer
# without a tree of its own, sizes the gate for them and balances the
# branch with the gate driving them. Such a gate gets a buffer only where
# its edge at the registers is slower than the tree's aim. A buffer added
# behind every one of them made their registers 26 to 42 ps late at SS,
# against the mean of the bank gates' registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set buffered 0
  set slew 0.0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      set buffered 1
      break
    }
    set pin [get_pins [string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {!$buffered && $slew > $::env(CTS_MAX_SLEW)} {
    # Net names with brackets come out escaped in the SPEF, which its
    # readers refuse, so the label keeps to letters, digits and '_'.
    set label [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    insert_buffer -net [$gated getName] -buffer_cell [lindex $::env(CTS_BUFFERS) 0] \
      -buffer_name clock_buffer_$label -net_name clock_$label
    puts [format "clock tree: %s had no tree and a %.0f ps edge, one buffer added" [$inst getName] $slew]
  }
}

source $::env(FLOW_DIR)/scan_restitch.tcl
detailed_placement

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT)

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area

source $::env(FLOW_DIR)/save.tcl
