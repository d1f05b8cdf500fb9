# SLVT cells back to LVT where their paths keep the slack in hand
#
# Repair sizes every cell for slack and area, and an SLVT cell costs no more
# area than its LVT twin, so repair leaves SLVT cells on paths that have
# slack to spare (about 10,700 after the global-route repair of release 1.1,
# many of them on paths with 100 ps and more). Each such cell whose output
# pin keeps at least VT_RECOVER_SLACK of setup slack with the LVT twin in its
# place takes that twin. The twin has the same footprint and pins, so no
# cell moves. Cells of the clock network keep their flavour, since their
# delay moves the clock edges that hold is timed against.
#
# Sourced after the repairs of a stage, with the design timed.

proc vt_recover_twin {master} {
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    return ""
  }
  return $twin
}

# worst setup slack at the cell's outputs, over every scene, in ps
proc vt_recover_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_recover_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc vt_recover {keep} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [vt_recover_twin $master]
    if {$twin eq "" || [$inst isDoNotTouch]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [string match ICG* $master]} {
      continue
    }
    lappend candidates [list [$inst getName] $master $twin]
  }
  set before [llength $candidates]
  puts "vt recovery: $before SLVT cells outside the clock network, setup [format %.1f [worst_slack -max]] ps"

  # From the cells with most slack down: swap a band, then take back every
  # swapped cell whose slack fell under what is kept, until none does.
  set swapped {}
  foreach floor [list 200 100 60 [expr {$keep + 20}] [expr {$keep + 10}] $keep] {
    # slacks read before any swap of the band, so that timing is brought
    # up to date once
    set band {}
    set rest {}
    foreach candidate $candidates {
      lassign $candidate name master twin
      if {[vt_recover_slack $name] >= $floor} {
        lappend band $candidate
      } else {
        lappend rest $candidate
      }
    }
    foreach candidate $band {
      lassign $candidate name master twin
      replace_cell $name $twin
    }
    set candidates $rest
    set taken_back 0
    for {set round 0} {$round < 10} {incr round} {
      set kept {}
      set under {}
      foreach candidate $band {
        lassign $candidate name master twin
        if {[vt_recover_slack $name] < $keep} {
          lappend under $candidate
        } else {
          lappend kept $candidate
        }
      }
      foreach candidate $under {
        lassign $candidate name master twin
        replace_cell $name $master
      }
      set back [llength $under]
      set band $kept
      incr taken_back $back
      if {$back == 0} {
        break
      }
    }
    if {$round == 10} {
      error "vt recovery: cells still under $keep ps after ten rounds at the band from $floor ps"
    }
    lappend swapped {*}$band
    puts [format "vt recovery: from %s ps, %d cells to LVT, %d taken back; setup %.1f ps" \
      $floor [llength $band] $taken_back [worst_slack -max]]
  }
  puts "vt recovery: [llength $swapped] of $before SLVT cells now LVT, [vt_recover_count] SLVT cells left"
}
