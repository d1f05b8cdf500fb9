# Macro placement in a north row and the south-east corner

source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(MACRO_CHANNEL) * $micron)}]
set gap [expr {round($::env(MACRO_PAIR_GAP) * $micron)}]

# The one macro below a unit's instance, found by name at any depth. While
# a unit is still a stub its macro is missing, and its place stays empty.
proc find_macro {prefix} {
  lassign [split $prefix .] unit leaf
  set pattern "^$unit\\.(\[^.\]+\\.)*$leaf\\."
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] > 1} {
    error "macros: [llength $found] macros under $prefix, expected one"
  }
  if {![llength $found]} {
    puts "macros: no macro under $prefix yet, its place stays empty"
  }
  return [lindex $found 0]
}

# Placing snaps the pins to the M4 tracks. Where that pushes a macro past
# the core, it goes one track lower instead.
proc place_at {inst x y orientation} {
  if {$inst eq ""} {
    return
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach step {0 1 2} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron - 0.048 * $step}]]
    if {[[$inst getBBox] yMax] <= [$core yMax]} {
      break
    }
  }
  $inst setPlacementStatus FIRM
}

# the channel between two placed macros stays free of cells
proc channel_blockage {west east} {
  if {$west eq "" || $east eq ""} {
    return
  }
  set left [$west getBBox]
  set right [$east getBBox]
  odb::dbBlockage_create [ord::get_db_block] [$left xMax] [expr {min([$left yMin], [$right yMin])}] \
    [$right xMin] [expr {max([$left yMax], [$right yMax])}]
}

# North row, west to east. The macros are flipped so that clock, address and
# control pins sit at the south end, and each pair turns its pin edges to a
# channel between them: R180 on the west, MX on the east.
set north {
  {u_ring.u_bank0 u_ring.u_bank1}
  {u_ring.u_bank2 u_ring.u_bank3}
  {u_ring.u_bank4 u_ring.u_bank5}
  {u_ring.u_bank6 u_ring.u_bank7}
  {u_est.u_ce_mem u_wgt.u_w_mem}
}
set placed {}
set x [$core xMin]
set db [ord::get_db]
set large [$db findMaster fakeram_256x128]
foreach pair $north {
  lassign [lmap name $pair { find_macro $name }] west east
  set width [$large getWidth]
  set y [expr {[$core yMax] - [$large getHeight]}]
  if {"$west$east" ne "" && $x + 2 * $width + $channel > [$core xMax]} {
    error "macros: the north row reaches past the core's east edge at $pair"
  }
  place_at $west $x $y R180
  place_at $east [expr {$x + $width + $channel}] $y MX
  channel_blockage $west $east
  lappend placed {*}[lsearch -all -inline -not -exact [list $west $east] ""]
  set x [expr {$x + 2 * $width + $channel + $gap}]
}

# South-east corner, west to east, flush with the south and east edges. The
# register files keep their pins on top, towards the logic, and each pair
# faces a channel: MY on the west, R0 on the east.
set south {
  {u_idft.u_rf0 u_idft.u_rf1}
  {u_dft.u_rf0 u_dft.u_rf1}
  {u_dec.u_llr_mem0 u_dec.u_llr_mem1}
}
set south_masters {fakeregfile_128x64 fakeregfile_128x64 fakeram_256x64}
set row_width [expr {-$gap}]
foreach master $south_masters {
  set width [[$db findMaster $master] getWidth]
  set row_width [expr {$row_width + 2 * $width + $channel + $gap}]
}
set x [expr {[$core xMax] - $row_width}]
set y [$core yMin]
foreach pair $south master $south_masters {
  lassign [lmap name $pair { find_macro $name }] west east
  set width [[$db findMaster $master] getWidth]
  place_at $west $x $y MY
  place_at $east [expr {$x + $width + $channel}] $y R0
  channel_blockage $west $east
  lappend placed {*}[lsearch -all -inline -not -exact [list $west $east] ""]
  set x [expr {$x + 2 * $width + $channel + $gap}]
}

# every macro of the netlist has its place, and none overlaps another
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macros: [$inst getName] has no place in the floorplan"
  }
}
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "macro %-28s %-6s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
  foreach other $placed {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Memory clock gates
#
# The channels hold no rows, so the placer would leave a memory's clock
# gate wherever its enable logic pulls it and the gated clock would run a
# long stub to the macro's pin. Each gate in a macro's wrapper is fixed
# instead on the nearest row under (or over) the clock pin that it drives.
# The rows are cut around the macros first, as the tap stage would cut
# them: that stage leaves a row with a fixed cell in it uncut.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set gate_boxes {}
foreach macro $placed {
  set wrapper [join [lrange [split [$macro getName] .] 0 end-1] .]
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string first $wrapper. [$inst getName]] != 0} {
      continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $macro} {
        set pin $iterm
      }
    }
    if {$pin eq ""} {
      error "macros: [$inst getName] drives no clock pin of [$macro getName]"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    set candidates {}
    foreach pair $rows {
      set row [lindex $pair 1]
      set row_box [$row getBBox]
      if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} {
        continue
      }
      if {$below && [$row_box yMax] <= [$box yMin]} {
        set candidates [linsert $candidates 0 $row]
      } elseif {!$below && [$row_box yMin] >= [$box yMax]} {
        lappend candidates $row
      }
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set spot ""
    foreach row $candidates {
      set site [[$row getSite] getWidth]
      set row_box [$row getBBox]
      set x [expr {[$row_box xMin] + round(($pin_x - $width / 2.0 - [$row_box xMin]) / $site) * $site}]
      set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $width))}]
      set y [$row_box yMin]
      set free 1
      foreach other $gate_boxes {
        lassign $other x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
          set free 0
        }
      }
      if {$free} {
        set spot [list $x $y [$row getOrient]]
        break
      }
    }
    if {$spot eq ""} {
      error "macros: no row for [$inst getName] near its pin"
    }
    lassign $spot x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend gate_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "memory gate %-36s %6.2f um from %s/%s" [$inst getName] \
      [expr {(abs($x + $width / 2.0 - $pin_x) + abs($y + $height / 2.0 - $pin_y)) / $micron}] \
      [$macro getName] [[$pin getMTerm] getName]]
  }
}

source $::env(FLOW_DIR)/save.tcl
