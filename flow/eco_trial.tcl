# Trial ECO edit: a spare buffer put in series before the sink of one data net

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {20 * $micron}]
# slack through the net at its sink, in ps, over every scene
set setup_floor 200
set hold_floor 40

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_slack {iterm side} {
  set slack [get_property [get_pins [pin_name $iterm]] slack_$side]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# spare buffers whose input is still tied
set spares {}
foreach inst [$block getInsts] {
  if {![string match spare_*_bufx4_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {[string match spare_*_lo [[$input getNet] getName]]} {
    lappend spares [list $inst {*}[pin_location $input]]
  }
}

# Nets of one driver and one sink, both logic cells, that carry no clock,
# scan or reset
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]
      || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    continue
  }
  if {[regexp -nocase {spare_|scan|rst|reset|clk|clock} [$net getName]]} {
    continue
  }
  set driver ""
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set sink $iterm
    }
  }
  if {$driver eq "" || $sink eq ""} {
    continue
  }
  set usable 1
  foreach iterm [list $driver $sink] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match TIE* [$master getName]]} {
      set usable 0
    }
  }
  if {!$usable || [[$sink getMTerm] getName] in {CLK SE SI}} {
    continue
  }

  lassign [pin_location $sink] x y
  set nearest ""
  foreach spare $spares {
    lassign $spare inst sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $reach && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest ne "" && [llength [get_property [get_pins [pin_name $sink]] clocks]] == 0} {
    lappend candidates [list $nearest_distance $net $driver $sink $nearest]
  }
}

# the nearest spare on a net with setup and hold to spare
set chosen ""
foreach candidate [lsort -integer -index 0 $candidates] {
  lassign $candidate distance net driver sink spare
  set setup [pin_slack $sink max]
  set hold [pin_slack $sink min]
  if {$setup >= $setup_floor && $hold >= $hold_floor && $setup < 1e6 && $hold < 1e6} {
    set chosen $candidate
    break
  }
}
if {$chosen eq ""} {
  error "eco trial: no data net with a spare buffer in reach has setup and hold to spare"
}

set net_name [$net getName]
set spare_name [$spare getName]
lappend ::eco_notes "trial: net $net_name ([pin_name $driver] to [pin_name $sink]), [llength $candidates] nets with a spare in reach"
lappend ::eco_notes [format "trial: spare %s, %.1f um from the sink" $spare_name [expr {double($distance) / $micron}]]
lappend ::eco_notes [format "trial: slack through the net before, setup %.1f ps, hold %.1f ps" $setup $hold]
foreach note [lrange $::eco_notes end-2 end] {
  puts "eco $note"
}

# The spare's input leaves its tie net and joins the old net, and the sink
# moves to a new net on the spare's output. The spare is dont_touch, which
# forbids connecting it, so the mark is lifted for the edit only.
set spare_input [$spare findITerm A]
set spare_output [$spare findITerm Y]
$spare setDoNotTouch 0
$spare_input disconnect
$spare_input connect $net
$sink disconnect
set output_net [odb::dbNet_create $block ${spare_name}_out]
$spare_output connect $output_net
$sink connect $output_net
$spare setDoNotTouch 1
