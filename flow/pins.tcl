# Pin placement on the west and east edges

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set clearance 2.0

# free stretch of the west and east edges, clear of the macros beside them
set west_top [expr {double([$core yMax]) / $micron}]
set east_bottom [expr {double([$core yMin]) / $micron}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] <= [$core xMin]} {
    set west_top [expr {min($west_top, double([$box yMin]) / $micron - $clearance)}]
  }
  if {[$box xMax] >= [$core xMax]} {
    set east_bottom [expr {max($east_bottom, double([$box yMax]) / $micron + $clearance)}]
  }
}
set west_bottom [expr {double([$core yMin]) / $micron + $clearance}]
set east_top [expr {double([$core yMax]) / $micron - $clearance}]

# Groups from the top of each edge down, each in a share of the edge that
# follows its pin count. The RE port comes first, next to the ring's write side.
set west {
  {re_*}
  {desc_*}
  {clk rst_n}
  {reg_*}
  {scan_en scan_mode scan_in*}
}
set east {
  {llr_*}
  {uci_*}
  {scan_out*}
}
foreach {edge groups top bottom} [list left $west $west_top $west_bottom right $east $east_top $east_bottom] {
  set total 0
  foreach group $groups {
    incr total [llength [get_ports $group]]
  }
  set pitch [expr {($top - $bottom) / $total}]
  foreach group $groups {
    set ports [get_ports $group]
    set low [expr {$top - $pitch * [llength $ports]}]
    set_io_pin_constraint -pin_names [lmap port $ports { get_full_name $port }] -region [format "%s:%.3f-%.3f" $edge $low $top]
    puts [format "pins %-30s %-5s %8.3f to %8.3f um, %d ports" $group $edge $low $top [llength $ports]]
    set top $low
  }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -exclude top:* -exclude bottom:*

source $::env(FLOW_DIR)/save.tcl
