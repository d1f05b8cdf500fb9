# Scan chains stitched again along the built clock tree

source $::env(FLOW_DIR)/scan_chain.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Hold on a scan input is set by the part of the tree that two flops do not
# share, whose derate counts against the short path from QN to SI. Flops of
# one leaf net share all of it, so each leaf is stitched as a whole, its
# flops in placement order, and the leaves follow the tree depth first so
# that neighbours in a chain part as late in the tree as they can.
#
# A gate's branch is walked whole through its buffers before any gate below
# it: the gates met on the way are kept and follow in the order met, each
# with its own subtree. A branch whose flops hang under several buffers
# with a gate between them would otherwise be entered twice.
proc branch_walk {net root branch top} {
  set width [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set here {}
  set buffers {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend here [list [list $inst $root $branch $top] $x $y]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      lappend gates [list $inst $x $y]
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      lappend buffers [list [[$inst findITerm Y] getNet] $x $y]
    }
  }
  set flops [serpentine $here $width]
  set gates [serpentine $gates [expr {4 * $width}]]
  foreach child [serpentine $buffers [expr {4 * $width}]] {
    lassign [branch_walk $child $root $branch $top] child_flops child_gates
    lappend flops {*}$child_flops
    lappend gates {*}$child_gates
  }
  return [list $flops $gates]
}

proc tree_sequence {net root branch top} {
  lassign [branch_walk $net $root $branch $top] sequence gates
  foreach gate $gates {
    set name [$gate getName]
    set below [expr {$branch eq $root ? $name : $top}]
    lappend sequence {*}[tree_sequence [[$gate findITerm GCLK] getNet] $root $name $below]
  }
  return $sequence
}

# each chain's head net, behind the scan input's port buffers
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next ""
        break
      }
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  lappend heads $net
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Old chains off: scan inputs and lockup latches come loose, and the buffers
# and inverters that served only them go.
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDFH* $master]} {
    set iterm [$inst findITerm SI]
    lappend loose [net_name [$iterm getNet]]
    $iterm disconnect
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend loose [net_name [[$inst findITerm D] getNet]]
    set output [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}
set removed 0
while {[llength $loose]} {
  set net [$block findNet [lindex $loose 0]]
  set loose [lrange $loose 1 end]
  if {$net eq "NULL" || [lsearch -exact $heads $net] >= 0 || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set driver [$net getFirstOutput]
  if {$loads || $driver eq "NULL"} {
    continue
  }
  set cell [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    continue
  }
  lappend loose [net_name [[$cell findITerm A] getNet]]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: $removed buffers and inverters of the old chains removed"

set register_flops [tree_sequence [port_net reg_clk] reg_clk reg_clk reg_clk]
set sequence [tree_sequence [port_net clk] clk clk clk]
set sequence [insert_register_flops $sequence $register_flops $chains]
set count 0
foreach inst [$block getInsts] {
  incr count [expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}]
}
if {[llength $sequence] != $count} {
  error "scan: the clock trees reach [llength $sequence] of $count scan flops"
}
stitch_chains $sequence $heads
