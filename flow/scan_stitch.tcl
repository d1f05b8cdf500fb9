# Scan chains stitched by location

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# port or clock gate output at the root of a clock net, through gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$cell findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# scan flops with their clock port and place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set root [clock_root [[$inst findITerm CLK] getNet]]
    lappend flops [list $inst $root $x $y]
  }
}
set total [llength $flops]
if {$total < $chains} {
  error "scan: $total scan flops for $chains chains"
}

# A synchronizer's first stage takes its D from a flop of the other clock.
proc first_stage {flop root} {
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_root [[[$driver getInst] findITerm CLK] getNet]] ne $root}]
}

# Bands of equal count from south to north, one chain each. Within a band the
# chain runs west to east in columns of 20 um, up one column and down the
# next. Flops of reg_clk go first, so a chain changes clock trees once at most.
set column [expr {round(20.0 * $micron)}]
set sorted [lsort -integer -index 3 $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set band {}
  foreach flop [lrange $sorted $start [expr {$end - 1}]] {
    lassign $flop inst root x y
    set slot [expr {$x / $column}]
    set key [expr {$slot % 2 ? -$y : $y}]
    lappend band [list $inst $root [expr {$root eq "clk" ? 1 : 0}] $slot $key]
  }
  set band [lsort -integer -index 4 $band]
  set band [lsort -integer -index 3 $band]
  set order($chain) [lsort -integer -index 2 $band]
  set start $end
}

# the net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a cell that drives nothing any more goes, and so do its drivers in turn
proc remove_unused {cell} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set drivers {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend drivers [[$net getFirstOutput] getInst]
    }
  }
  odb::dbInst_destroy $cell
  foreach driver $drivers {
    remove_unused $driver
  }
}

# A scan output is driven by a buffer from the chain's last flop, in place of
# the constant that the RTL ties it to.
proc drive_output {chain net} {
  set block [ord::get_db_block]
  set port_net [port_net "scan_out\[$chain\]"]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    $driver disconnect
    remove_unused $cell
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

set lockup [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops $order($chain)

  # A synchronizer's first stage may feed only flops of its own clock: it
  # never ends a chain, nor stands before a lockup latch. Such a stage
  # changes places with the flop before it.
  for {set i [expr {[llength $flops] - 1}]} {$i > 0} {incr i -1} {
    lassign [lindex $flops $i] inst root
    set last [expr {$i == [llength $flops] - 1}]
    if {!$last && [lindex $flops [expr {$i + 1}] 1] eq $root} {
      continue
    }
    if {![first_stage $inst $root]} {
      continue
    }
    lassign [lindex $flops [expr {$i - 1}]] before before_root
    if {$before_root ne $root || [first_stage $before $before_root]} {
      error "scan: no flop of its clock to put after the first stage [$inst getName]"
    }
    set flops [lreplace $flops [expr {$i - 1}] $i [lindex $flops $i] [lindex $flops [expr {$i - 1}]]]
  }

  set net [port_net "scan_in\[$chain\]"]
  set previous ""
  foreach flop $flops {
    lassign $flop inst root
    if {$previous ne "" && $root ne $previous_root} {
      # The latch is open while the launching clock is low, so the next tree
      # sees the bit half a cycle later and its skew cannot break hold.
      set latch [odb::dbInst_create $block $lockup scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
    set previous $inst
    set previous_root $root
  }
  set buffer [drive_output $chain $net]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "scan: chain %d, %d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0 0] getName] [$previous getName]]
}
puts "scan: $total flops in $chains chains, $latches lockup latches"

source $::env(FLOW_DIR)/save.tcl
