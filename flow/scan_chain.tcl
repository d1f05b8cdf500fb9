# Scan chain procedures shared by the stitch after global placement and the
# stitch that follows the clock tree

# Clock port and clock gates above a clock net, the port first, through
# buffers and gates. A flop's branch is the last of them: its nearest gate,
# or its port where it sits behind no gate.
proc clock_path {net} {
  set gates {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [linsert $gates 0 [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gates [linsert $gates 0 [$cell getName]]
    }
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
  return [linsert $gates 0 ""]
}

proc clock_root {net} {
  return [lindex [clock_path $net] 0]
}

# A synchronizer's first stage takes its D from a flop of the other clock.
proc first_stage {flop root} {
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_root [[[$driver getInst] findITerm CLK] getNet]] ne $root}]
}

# items {payload x y} up one column and down the next
proc serpentine {items width} {
  set keyed {}
  foreach item $items {
    lassign $item payload x y
    set slot [expr {$x / $width}]
    lappend keyed [list $payload $slot [expr {$slot % 2 ? -$y : $y}]]
  }
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap item $keyed {lindex $item 0}]
}

# In func a chain's ends are timed against the scan ports' clk budgets, so
# the reg_clk flops go in near the middle of a chain, never at an end. They
# go where the clk sequence passes from one gate's subtree to the next at
# the top of the tree (the fourth field of a flop), so that no subtree is
# entered twice.
proc insert_register_flops {sequence register_flops chains} {
  if {![llength $register_flops]} {
    return $sequence
  }
  set total [expr {[llength $sequence] + [llength $register_flops]}]
  set length [expr {$total / $chains}]
  set best 0
  set best_distance $total
  for {set at 1} {$at < [llength $sequence]} {incr at} {
    if {[lindex $sequence $at 3] eq [lindex $sequence [expr {$at - 1}] 3]} {
      continue
    }
    set middle [expr {($at / $length) * $length + $length / 2}]
    if {abs($at - $middle) < $best_distance} {
      set best $at
      set best_distance [expr {abs($at - $middle)}]
    }
  }
  return [linsert $sequence $best {*}$register_flops]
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

  # Once stitched, timing repair may have given the old output buffer
  # functional loads of the old last flop. The port's own buffers are cut
  # off where their path meets such a shared net and join the new end, so
  # that the old flop keeps every load it had.
  if {[$block findInst scan_out_buffer_$chain] ne "NULL"} {
    set current [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
      set cell [[$current getFirstOutput] getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$cell getName], not by a buffer"
      }
      set input [$cell findITerm A]
      set upstream [$input getNet]
      set loads 0
      foreach iterm [$upstream getITerms] {
        incr loads [$iterm isInputSignal]
      }
      set driver [$upstream getFirstOutput]
      if {$loads > 1 || [llength [$upstream getBTerms]] || $driver eq "NULL"
          || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set current $upstream
    }
    $input disconnect
    $input connect $net
    return ""
  }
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

# Stitches a sequence of {flop root branch top} into chains of equal length,
# each from its head net, with a lockup latch at every change of branch.
proc stitch_chains {sequence heads} {
  set block [ord::get_db_block]
  set lockup [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  set chains [llength $heads]
  set total [llength $sequence]
  set latches 0
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set flops [lrange $sequence $start [expr {$end - 1}]]
    set start $end

    # A synchronizer's first stage may feed only flops of its own clock: it
    # never ends a chain, nor stands before a lockup latch. Such a stage
    # changes places with the flop before it.
    for {set i [expr {[llength $flops] - 1}]} {$i > 0} {incr i -1} {
      lassign [lindex $flops $i] inst root branch
      set last [expr {$i == [llength $flops] - 1}]
      if {!$last && [lindex $flops [expr {$i + 1}] 2] eq $branch} {
        continue
      }
      if {![first_stage $inst $root]} {
        continue
      }
      lassign [lindex $flops [expr {$i - 1}]] before before_root before_branch
      if {$before_branch ne $branch || [first_stage $before $before_root]} {
        error "scan: no flop of its clock to put after the first stage [$inst getName]"
      }
      set flops [lreplace $flops [expr {$i - 1}] $i [lindex $flops $i] [lindex $flops [expr {$i - 1}]]]
    }

    set net [lindex $heads $chain]
    set previous ""
    set count 0
    foreach flop $flops {
      lassign $flop inst root branch
      if {$previous ne "" && $branch ne $previous_branch} {
        # The latch is open while the launching clock is low, so the next
        # branch sees the bit half a cycle later and its skew cannot break
        # hold.
        set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$count]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block scan_lockup_${chain}_${count}_q]
        [$latch findITerm Q] connect $net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        incr latches
        incr count
      }
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
      set previous $inst
      set previous_branch $branch
    }
    set buffer [drive_output $chain $net]
    if {$buffer ne ""} {
      $buffer setLocation {*}[$previous getLocation]
      $buffer setPlacementStatus PLACED
    }
    puts [format "scan: chain %d, %d flops, from %s to %s" $chain [llength $flops] \
      [[lindex $flops 0 0] getName] [$previous getName]]
  }
  puts "scan: $total flops in $chains chains, $latches lockup latches"
}
