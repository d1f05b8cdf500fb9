# Floorplan sized from the netlist

foreach file $::env(LIB_FILES) {
  read_liberty $file
}
foreach file $::env(LEF_FILES) {
  read_lef $file
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# area of every instance, macros included
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# The core height is a whole number of rows, so a width of twice the height
# is also a whole number of sites and the ratio stays exactly 2:1.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row_height [expr {double([$site getHeight]) / $micron}]
  }
}
# The outline is sized by this rule from the netlist of release 1.3, the
# clock-gated RTL (30,224 um2 of instances: 631 rows, core 340.74 x 170.37 um,
# die 345.06 x 172.53 um), and is held at its 631 rows. Releases 1.0 to 1.3
# held 647 rows (core 349.38 x 174.69 um), sized at RTL freeze before the
# clock gating.
set frozen_rows 631
set core_area [expr {$area * 100.0 / $::env(CORE_UTILIZATION)}]
set rows [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
if {$rows != $frozen_rows} {
  puts "floorplan: the netlist alone would give $rows rows, the frozen outline has $frozen_rows"
}
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_height / $::env(CORE_ASPECT_RATIO)}]
# The die keeps the 2:1 ratio as well, with twice the margin east and west.
set margin $::env(CORE_MARGIN)
puts [format "floorplan: instances %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $area $core_width $core_height [expr {100.0 * $area / $core_width / $core_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 4 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list [expr {2 * $margin}] $margin [expr {$core_width + 2 * $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/save.tcl
