# Scan chains stitched by clock-gate branch and location

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_chain.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# scan flops by clock-gate branch, with their place, and the gates below
# each branch
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set path [clock_path [[$inst findITerm CLK] getNet]]
  set root [lindex $path 0]
  set branch [lindex $path end]
  set top [lindex $path 1]
  if {$top eq ""} {
    set top $root
  }
  lappend members($branch) [list [list $inst $root $branch $top] $x $y]
  for {set i 1} {$i < [llength $path]} {incr i} {
    set parent [lindex $path [expr {$i - 1}]]
    set gate [lindex $path $i]
    if {![info exists children($parent)] || [lsearch -exact $children($parent) $gate] < 0} {
      lappend children($parent) $gate
    }
    lappend subtree_x($gate) $x
  }
}

# The gated branches of one tree reach their flops at different times, so
# each branch is stitched as a whole and a chain changes branch only through
# a lockup latch. A branch's own flops come first, in columns of 20 um, up
# one column and down the next. The gates below it follow from west to east
# by the mean place of their flops, each with its own subtree, so that a
# chain enters each subtree once. The clock tree stage stitches the chains
# again along the built tree.
set column [expr {round(20.0 * $micron)}]
proc branch_sequence {branch column} {
  set sequence {}
  if {[info exists ::members($branch)]} {
    set sequence [serpentine $::members($branch) $column]
  }
  if {![info exists ::children($branch)]} {
    return $sequence
  }
  set gates {}
  foreach gate $::children($branch) {
    set places $::subtree_x($gate)
    lappend gates [list $gate [expr {[tcl::mathop::+ {*}$places] / [llength $places]}]]
  }
  foreach gate [lsort -integer -index 1 $gates] {
    lappend sequence {*}[branch_sequence [lindex $gate 0] $column]
  }
  return $sequence
}
set register_flops [branch_sequence reg_clk $column]
set sequence [branch_sequence clk $column]
set sequence [insert_register_flops $sequence $register_flops $chains]
if {[llength $sequence] < $chains} {
  error "scan: [llength $sequence] scan flops for $chains chains"
}

set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [port_net "scan_in\[$chain\]"]
}
stitch_chains $sequence $heads

source $::env(FLOW_DIR)/save.tcl
