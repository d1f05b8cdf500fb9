# Previous stage's database, timed in both modes at the slow and fast corners

# The memories have one view, which serves both corners.
set slow_libraries {}
set fast_libraries {}
foreach file $::env(LIB_FILES) {
  read_liberty $file
  lappend slow_libraries $file
  set fast [string map {_SS_ _FF_} $file]
  if {$fast ne $file} {
    read_liberty $fast
  }
  lappend fast_libraries $fast
}
# The tree stage judges clock slew at the typical corner as sign-off does.
set typical_libraries {}
if {[info exists ::typical_scene] && $::typical_scene} {
  foreach file $::env(LIB_FILES) {
    set typical [string map {_SS_ _TT_} $file]
    if {$typical ne $file} {
      read_liberty $typical
    }
    lappend typical_libraries $typical
  }
}
read_db $::env(STAGE_INPUT)

# Port budgets follow the tree once it is built, so the caller sets
# ::clock_tree_built before the constraints are read.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene func_slow -mode func -liberty $slow_libraries
define_scene func_fast -mode func -liberty $fast_libraries
define_scene shift_slow -mode shift -liberty $slow_libraries
define_scene shift_fast -mode shift -liberty $fast_libraries
if {[llength $typical_libraries]} {
  define_scene func_typ -mode func -liberty $typical_libraries
}

# The estimates that repair works to: the platform's wire values, and the
# clock tree's on M5, where it is routed, at 19 ohm/um against the
# platform's 51. They are pessimistic against extraction, which leaves the
# repairs some slack in hand for routing.
proc platform_wire_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}
platform_wire_rc

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
