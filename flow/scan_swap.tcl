# Scan flops in place of the plain ones

source $::env(FLOW_DIR)/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Every plain flop becomes its scan twin of the same drive, enabled by
# scan_en. The chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# The reset synchronizers use DFFASRHQNx1, which is no plain flop, so they
# stay out of the chains as their clear is asynchronous.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pair $::env(SCAN_CELL_MAP) {
    lassign [split $pair :] plain scan
    if {![string match "${plain}_ASAP7_*" $master]} {
      continue
    }
    set twin [$db findMaster [string map [list $plain $scan] $master]]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
}
puts "scan: $swapped flops swapped for scan flops"

source $::env(FLOW_DIR)/save.tcl
