# Scan chains stitched by clock-gate branch and location

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan_chain.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# scan flops by clock-gate branch, with their place
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lassign [clock_source [[$inst findITerm CLK] getNet]] root branch
    lappend members($branch) [list [list $inst $root $branch] $x $y]
  }
}

# The gated branches of one tree reach their flops at different times, so
# each branch is stitched as a whole and a chain changes branch only through
# a lockup latch. Within a branch the order runs in columns of 20 um, up one
# column and down the next, and branches follow each other from west to east.
# The clock tree stage stitches the chains again along the built tree.
set column [expr {round(20.0 * $micron)}]
set groups {}
set register_flops {}
foreach branch [lsort [array names members]] {
  set sum 0
  foreach flop $members($branch) {
    incr sum [lindex $flop 1]
  }
  set band [serpentine $members($branch) $column]
  if {[lindex $band 0 1] eq "reg_clk"} {
    lappend register_flops {*}$band
  } else {
    lappend groups [list [expr {$sum / [llength $band]}] $band]
  }
}
set sequence {}
foreach group [lsort -integer -index 0 $groups] {
  lappend sequence {*}[lindex $group 1]
}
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
