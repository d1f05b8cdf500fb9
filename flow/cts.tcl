# Clock trees, then setup and hold repair against the built trees

set ::clock_tree_built 0
set ::typical_scene 1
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
# reg_clk no earlier than clk at the fast corner, so that paths from
# reg_clk to clk, most of those between the trees, keep their hold
if {$register_arrival < $core_arrival} {
  lappend delay_cells [insert_buffer -net [$root_net getName] -buffer_cell $::env(CTS_DELAY_BUFFER) -location $location \
    -buffer_name reg_clk_delay -net_name reg_clk_delayed]
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival reg_clk func_fast]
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

# Clock slew at the typical corner, judged on the extraction rules'
# estimate, which read the routed edges of release 1.4 within a few ps. A
# driver that misses the aim is made stronger, and a gate that is at its
# strongest shares its load with a twin. No buffer goes behind a gate: in
# release 1.3 that made the gate's registers 26 to 42 ps late.
source $::env(FLOW_DIR)/clock_branches.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement

proc clock_label {name} {
  string map {. _ \\ {} [ _ ] _} $name
}

# The twin takes the half of the sinks on the far side of the longer spread.
proc split_gate {gate} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_twin]
  foreach pin {CLK ENA SE} {
    [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set twin_net [odb::dbNet_create $block clock_[clock_label [$gate getName]]_twin]
  $twin_net setSigType CLOCK
  [$twin findITerm GCLK] connect $twin_net
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] inst [list $gate $twin] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
      if {$inst eq $twin} {
        $iterm disconnect
        $iterm connect $twin_net
      }
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  return $twin
}

set gate_cells $::env(CTS_GATE_CELLS)
set buffer_cells [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set db [ord::get_db]
set drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend drivers $inst
  } elseif {[string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"
            && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    lappend drivers $inst
  }
}
set aim $::env(CTS_SLEW_AIM)
set resized 0
set twins 0
while {[llength $drivers]} {
  set drivers [lassign $drivers inst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set slew [load_slew $net]
  set before $slew
  set start [[$inst getMaster] getName]
  # stronger cells of the same kind and threshold, then the fastest threshold
  regexp {^(.*)_ASAP7_75t_(\w+)$} $start match base vt
  set kinds [expr {$output eq "GCLK" ? $gate_cells : [lmap cell $buffer_cells {lindex [split $cell _] 0}]}]
  set stronger [lrange $kinds [expr {[lsearch -exact $kinds $base] + 1}] end]
  set steps [lmap kind $stronger {string cat $kind _ASAP7_75t_ $vt}]
  if {$vt ne "SL"} {
    lappend steps [lindex $kinds end]_ASAP7_75t_SL
  }
  foreach cell $steps {
    if {$slew <= $aim} {
      break
    }
    set master [$db findMaster $cell]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      set slew [load_slew $net]
    }
  }
  if {[[$inst getMaster] getName] ne $start} {
    incr resized
  }
  if {$slew > $aim && $output eq "GCLK" && [llength [$net getITerms]] > 3} {
    set twin [split_gate $inst]
    estimate_parasitics -placement
    incr twins
    puts [format "clock tree: %s at %.1f ps shares its load with %s" [$inst getName] $slew [$twin getName]]
    lappend drivers $inst $twin
    continue
  }
  if {$slew > $before + 0.05 || $slew > $aim || [[$inst getMaster] getName] ne $start} {
    puts [format "clock tree: %s %s -> %s, %.1f -> %.1f ps at TT%s" [$inst getName] $start \
      [[$inst getMaster] getName] $before $slew [expr {$slew > $aim ? ", over the aim" : ""}]]
  }
}
estimate_parasitics -placement
puts "clock tree: $resized clock drivers made stronger, $twins gates split for slew"

# Each bank gate's branch against the flops that launch into it, at the
# slow and the fast corner. The tree builder leaves the branches spread by
# about 9 ps at SS around their launching flops, and a late branch costs
# hold buffers on flop-to-flop paths. A branch that is off by more than the
# aim at either corner gets the gate size and threshold that bring its
# registers closest at both, measured on a sample of them, so long as its
# edge keeps to the slew aim. Moving gates to other taps of the tree was
# tried and did not converge: each move loads the tap's other sinks.
proc sample_mean {scene pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $scene $pin]}]
  }
  expr {$sum / [llength $pins]}
}

set balance $::env(CTS_BRANCH_AIM)
set gates [bank_gates]
set offsets {}
foreach scene {func_slow func_fast} {
  foreach row [branch_offsets $scene $gates] {
    lassign $row gate capture launch capture_mean launch_mean
    dict lappend offsets [$gate getName] [expr {$capture_mean - $launch_mean}]
  }
}
set within 0
set resized 0
foreach gate $gates {
  if {![dict exists $offsets [$gate getName]] || [llength [dict get $offsets [$gate getName]]] != 2} {
    continue
  }
  lassign [dict get $offsets [$gate getName]] slow fast
  set score [expr {max(abs($slow), abs($fast))}]
  if {$score <= $balance} {
    incr within
    continue
  }
  set registers [branch_registers $gate]
  set step [expr {max(1, [llength $registers] / 8)}]
  set sample {}
  for {set i 0} {$i < [llength $registers]} {incr i $step} {
    lappend sample [get_pins [timer_name [lindex $registers $i]]/CLK]
  }
  set base_slow [sample_mean func_slow $sample]
  set base_fast [sample_mean func_fast $sample]
  set start [$gate getMaster]
  set best $start
  set best_score $score
  foreach kind $gate_cells {
    foreach vt {L SL} {
      set master [$db findMaster ${kind}_ASAP7_75t_$vt]
      if {$master eq "NULL" || $master eq $start} {
        continue
      }
      $gate swapMaster $master
      set new_slow [expr {$slow + [sample_mean func_slow $sample] - $base_slow}]
      set new_fast [expr {$fast + [sample_mean func_fast $sample] - $base_fast}]
      set new_score [expr {max(abs($new_slow), abs($new_fast))}]
      if {$new_score < $best_score - 0.5 && [load_slew [[$gate findITerm GCLK] getNet]] <= $aim} {
        set best $master
        set best_score $new_score
      }
    }
  }
  $gate swapMaster $best
  if {$best ne $start} {
    incr resized
  }
  incr within [expr {$best_score <= $balance}]
}
puts [format "clock tree: %d of %d bank branches within %.1f ps at SS and FF, %d gates resized" \
  $within [dict size $offsets] $balance $resized]

# branch offsets as the stage leaves them
set report [open $::env(REPORT_DIR)/clock_branches.rpt w]
puts $report [format "%-8s %-60s %6s %6s %8s %8s %7s" scene gate sinks starts capture launch offset]
foreach scene {func_slow func_fast} {
  foreach row [branch_offsets $scene $gates] {
    lassign $row gate capture launch capture_mean launch_mean
    puts $report [format "%-8s %-60s %6d %6d %8.1f %8.1f %+7.1f" $scene [$gate getName] $capture $launch \
      $capture_mean $launch_mean [expr {$capture_mean - $launch_mean}]]
  }
}
close $report
platform_wire_rc
estimate_parasitics -placement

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

# Hold is repaired on the extraction rules' estimate. The platform's wire
# values read the trees slower than extraction does, and hold buffers put in
# against them sat on paths that kept 57 to 65 ps of hold at sign-off.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
estimate_parasitics -placement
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
