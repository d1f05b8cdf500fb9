# Spare cell clusters on a grid over the standard-cell area
#
# Sourced by the port and repair stage after the tie cells are split, so
# that their repair leaves the spares' own ties alone. Each cluster stands
# at the placed cell nearest its grid point, and more clusters go where a
# cell is still out of reach. Legalization follows in the caller.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $micron)}]
set reach [expr {round($::env(SPARE_REACH) * $micron)}]
set core [$block getCoreArea]

proc spare_bucket {x y} {
  return [list [expr {$x / $::spare_pitch}] [expr {$y / $::spare_pitch}]]
}
set ::spare_pitch $pitch

# placed logic cells by bucket
array set cells {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells([spare_bucket $x $y]) [list $x $y]
  lappend logic [list $x $y]
}

# the cell nearest a point within a distance, or nothing
proc nearest_cell {x y limit} {
  lassign [spare_bucket $x $y] column row
  set best ""
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![info exists ::cells($key)]} {
        continue
      }
      foreach cell $::cells($key) {
        lassign $cell cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
          set best $cell
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Grid points on a checkerboard, which covers a Manhattan distance of one
# pitch with half the points of a square grid. Each point moves to its
# nearest cell.
set sites {}
set column 0
for {set x [$core xMin]} {$x < [$core xMax] + $pitch} {incr x $pitch} {
  set row 0
  for {set y [$core yMin]} {$y < [$core yMax] + $pitch} {incr y $pitch} {
    if {($column + $row) % 2 == 0} {
      set cell [nearest_cell $x $y $pitch]
      if {$cell ne ""} {
        lappend sites $cell
      }
    }
    incr row
  }
  incr column
}
set grid_sites [llength $sites]

# more clusters where a cell is out of reach
array set clusters {}
foreach site $sites {
  lappend clusters([spare_bucket {*}$site]) $site
}
proc covered {x y limit} {
  lassign [spare_bucket $x $y] column row
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if {![info exists ::clusters($key)]} {
        continue
      }
      foreach site $::clusters($key) {
        lassign $site sx sy
        if {abs($sx - $x) + abs($sy - $y) <= $limit} {
          return 1
        }
      }
    }
  }
  return 0
}
set uncovered {}
foreach cell $logic {
  lassign $cell x y
  if {![covered $x $y $reach]} {
    lappend uncovered $cell
  }
}
set uncovered_cells [llength $uncovered]
# From the west, each new cluster stands half its reach east of the first
# cell still out of reach, at the cell nearest that point.
foreach cell [lsort -integer -index 0 $uncovered] {
  lassign $cell x y
  if {[covered $x $y $reach]} {
    continue
  }
  set site [nearest_cell [expr {$x + $reach / 2}] $y [expr {$reach / 2}]]
  if {$site eq ""} {
    set site $cell
  }
  lappend sites $site
  lappend clusters([spare_bucket {*}$site]) $site
}

# one cluster a site, inputs tied, outputs open
set db [ord::get_db]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set number 0
set count 0
set placed {}
foreach site $sites {
  lassign $site x y
  set prefix spare_$number
  incr number

  set nets {}
  foreach {kind master} [list lo $tie_low hi $tie_high] {
    set tie [odb::dbInst_create $block $master ${prefix}_tie$kind]
    set net [odb::dbNet_create $block ${prefix}_$kind]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set nets $kind $net
    lappend placed $tie
  }
  set index 0
  foreach name $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower [lindex [split $name _] 0]]_$index]
    incr index
    set level [expr {[regexp {^(NAND|AOI)} $name] ? "hi" : "lo"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $nets $level]
      }
    }
    lappend placed $inst
  }
  foreach inst $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr count
  }
  set placed {}
}
puts [format "spares: %d clusters (%d on the %.0f um grid, %d cells out of its reach), %d cells" $number $grid_sites \
  $::env(SPARE_PITCH) $uncovered_cells $count]
