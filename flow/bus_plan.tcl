# Routed figures of the bus plan on the final database, timed at the slow corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set output $::env(BUS_PLAN_DIR)
file mkdir $output
foreach name {bus_plan.rpt bus_plan.csv bus_plan.rst} {
  file delete $output/$name
}

# Buses and their segments. A segment runs from one set of stations to the
# next: each station is a port, or instances by regular expression with their
# pins by regular expression. Every station must match and be reached.
set buses {
  {re_read "RE read" {
    {request {{inst {^u_ring\.rq_(row|read)\[} {^QN?$}}}
             {{inst {^u_ring\.u_bank[0-7]\.u_macro$} {^(addr_in|ce_in)}}}}
    {banks {{inst {^u_ring\.u_bank[0-7]\.u_macro$} {^rd_out}}}
           {{inst {^u_ring\.shift\[} {^D$}}}}
    {readers {{inst {^u_ring\.shift\[} {^QN?$}}}
             {{inst {^u_est\.op_(a|add)_[iq]\[} {^D$}}
              {inst {^u_comb\.g_lane\[[0-9]+\]\.y_(r|sum|diff)_q\[} {^D$}}
              {inst {^u_resid\.y_data\[} {^D$}}}}
  }}
  {weight "weight" {
    {macro {{inst {^u_wgt\.u_w_mem\.u_macro$} {^rd_out}}}
           {{inst {^u_wgt\.w_rdata\[} {^D$}}}}
    {combiner {{inst {^u_wgt\.w_rdata\[} {^QN?$}}}
              {{inst {^u_comb\.weight\[} {^D$}}
               {inst {^u_comb\.g_lane\[[0-9]+\]\.w_(r|i|diff)_q\[} {^D$}}}}
  }}
  {llr "LLR" {
    {demapper {{inst {^u_demap\.llr_data\[} {^QN?$}}}
              {{inst {^u_dec\.llr_in_data\[} {^D$}}}}
    {packing {{inst {^u_dec\.llr_in_data\[} {^QN?$}}}
             {{inst {^u_dec\.u_store\.pack\[} {^D$}}}}
    {write {{inst {^u_dec\.u_store\.pack\[} {^QN?$}}}
           {{inst {^u_dec\.u_llr_mem[01]\.u_macro$} {^wd_in}}}}
    {read {{inst {^u_dec\.u_llr_mem[01]\.u_macro$} {^rd_out}}}
          {{inst {^u_dec\.u_llr_port\.u_queue\.entry_data\[} {^D$}}}}
    {port {{inst {^u_dec\.u_llr_port\.u_queue\.entry_data\[0\]\[} {^QN?$}}}
          {{port {^llr_data\[}}}}
  }}
  {return "return" {
    {transform {{inst {^u_dft\.out_(data\[|valid)} {^QN?$}}}
               {{inst {^u_rebuild\.ret_(data\[|valid)} {^D$}}}}
    {residual {{inst {^u_rebuild\.ret_(data\[|valid)} {^QN?$}}}
              {{inst {^u_resid\.s_neg_[iq]\[} {^D$}}}}
  }}
}

# Replacements in the list above, as {from to} pairs, so that a run can be
# shown to stop on a misspelt station
if {[info exists ::env(BUS_PLAN_MAP)] && $::env(BUS_PLAN_MAP) ne ""} {
  set buses [string map $::env(BUS_PLAN_MAP) $buses]
}

# Scan pins carry the chains, not the bus.
set scan_pins {SI SE}

proc fail {message} {
  puts "bus plan: $message"
  exit 1
}

# The database keeps the netlist's brackets escaped.
proc plain_name {object} {
  return [string map {\\[ [ \\] ]} [$object getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# station matching
set all_insts [$block getInsts]
set inst_names [lmap inst $all_insts {plain_name $inst}]

proc station_pins {station} {
  global all_insts inst_names block
  lassign $station kind pattern pin_pattern
  set pins {}
  if {$kind eq "port"} {
    foreach bterm [$block getBTerms] {
      if {[regexp $pattern [plain_name $bterm]] && [$bterm getNet] ne "NULL"} {
        lappend pins $bterm
      }
    }
    return $pins
  }
  foreach index [lsearch -all -regexp $inst_names $pattern] {
    set inst [lindex $all_insts $index]
    foreach iterm [$inst getITerms] {
      if {[regexp $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc is_port {pin} {
  return [string match *_p_odb__dbBTerm $pin]
}

proc pin_name {pin} {
  if {[is_port $pin]} {
    return [plain_name $pin]
  }
  return "[plain_name [$pin getInst]]/[[$pin getMTerm] getName]"
}

# Forward cone of the start pins up to the next registers, macros or ports:
# fills the arrays named by nets_var and cells_var.
proc trace_forward {start_pins nets_var cells_var} {
  global scan_pins
  upvar $nets_var nets $cells_var cells
  set queue {}
  foreach pin $start_pins {
    lappend queue [$pin getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists nets($net)]} {
      continue
    }
    set nets($net) 1
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] || [lsearch -exact $scan_pins [$mterm getName]] >= 0 || [info exists cells($inst)]} {
        continue
      }
      set cells($inst) 1
      foreach output [signal_pins $inst OUTPUT] {
        lappend queue [$output getNet]
      }
    }
  }
}

# Backward cone of the end pins down to the registers, macros or ports before them
proc trace_backward {end_pins nets_var cells_var} {
  upvar $nets_var nets $cells_var cells
  set queue {}
  foreach pin $end_pins {
    lappend queue [$pin getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists nets($net)]} {
      continue
    }
    set nets($net) 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] || [info exists cells($inst)]} {
        continue
      }
      set cells($inst) 1
      foreach input [signal_pins $inst INPUT] {
        lappend queue [$input getNet]
      }
    }
  }
}

# Routed length of a net by layer, in um, from its wire's paths. The wire's
# own total also counts the router's patches, by the difference of their
# sides, so the check adds them back in the same way.
proc wire_lengths {net} {
  global micron layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [plain_name $net] has no routed wire"
  }
  foreach layer $layers {
    set length($layer) 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  set total 0
  set patches 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} {
          set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
          if {![info exists length($layer)]} {
            fail "net [plain_name $net] has a wire on layer $layer"
          }
          incr length($layer) $step
          incr total $step
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getLayer] getName]
      } \
      $odb::dbWireDecoder_RECT {
        lassign [$decoder getRect] x1 y1 x2 y2
        incr patches [expr {abs(abs($x2 - $x1) - abs($y2 - $y1))}]
      }
  }
  $decoder -delete
  if {$total + $patches != [$wire getLength]} {
    fail "net [plain_name $net]: decoded length $total differs from the wire's [$wire getLength]"
  }
  set result {}
  foreach layer $layers {
    lappend result [expr {double($length($layer)) / $micron}]
  }
  return $result
}

# buffer or inverter, by the cell's function
array set repeater_master {}
proc is_repeater {inst} {
  global repeater_master
  set master [[$inst getMaster] getName]
  if {![info exists repeater_master($master)]} {
    set cell [get_cells [plain_name $inst]]
    set repeater_master($master) [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  }
  return $repeater_master($master)
}

# Distance from a station to a pin along the segment's logic, summed pin to
# pin over each net (Manhattan, in um), as {distance start-pin previous-pin}
proc pin_centre {pin} {
  global micron
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc reach {pin} {
  global reach_to bus_net bus_cell
  if {[info exists reach_to($pin)]} {
    return $reach_to($pin)
  }
  set net [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    fail "net [plain_name $net] has no driving cell"
  }
  lassign [pin_centre $driver] x0 y0
  lassign [pin_centre $pin] x1 y1
  set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set result [list $hop $driver ""]
  set inst [$driver getInst]
  if {[info exists bus_cell($inst)]} {
    foreach input [signal_pins $inst INPUT] {
      if {[info exists bus_net([$input getNet])]} {
        lassign [reach $input] before origin
        if {$before + $hop > [lindex $result 0]} {
          set result [list [expr {$before + $hop}] $origin $input]
        }
      }
    }
  }
  set reach_to($pin) $result
  return $result
}

# the pins of the chain that ends at a pin, from its start
proc chain_pins {pin} {
  set pins [list $pin]
  while {[set previous [lindex [reach $pin] 2]] ne ""} {
    set pins [linsert $pins 0 $previous]
    set pin $previous
  }
  return [linsert $pins 0 [lindex [reach $pin] 1]]
}

proc sta_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[is_port $pin]} {
      lappend found [get_ports [plain_name $pin]]
    } else {
      lappend found [get_pins [pin_name $pin]]
    }
  }
  return $found
}

# stations and cones of every segment, before the parasitics are read
set segments {}
foreach bus $buses {
  lassign $bus bus_key bus_title bus_segments
  foreach segment $bus_segments {
    lassign $segment segment_name from_stations to_stations
    set label "$bus_title $segment_name"

    set start_pins {}
    foreach station $from_stations {
      set pins [station_pins $station]
      if {![llength $pins]} {
        fail "$label: station [lrange $station 1 end] matches nothing"
      }
      lappend start_pins {*}$pins
    }
    set end_pins {}
    foreach station $to_stations {
      set pins [station_pins $station]
      if {![llength $pins]} {
        fail "$label: station [lrange $station 1 end] matches nothing"
      }
      lappend end_pins {*}$pins
    }

    array unset forward_nets
    array unset forward_cells
    array unset backward_nets
    array unset backward_cells
    trace_forward $start_pins forward_nets forward_cells
    trace_backward $end_pins backward_nets backward_cells

    set nets {}
    foreach net [array names forward_nets] {
      if {[info exists backward_nets($net)]} {
        lappend nets $net
      }
    }
    set cells {}
    foreach inst [array names forward_cells] {
      if {[info exists backward_cells($inst)]} {
        lappend cells $inst
      }
    }
    if {![llength $nets]} {
      fail "$label: no net joins the stations"
    }

    # only the pins on the bus, and every station must have some
    array unset on_bus
    foreach net $nets {
      set on_bus($net) 1
    }
    set used_start {}
    foreach station $from_stations {
      set used {}
      foreach pin [station_pins $station] {
        if {[info exists on_bus([$pin getNet])]} {
          lappend used $pin
        }
      }
      if {![llength $used]} {
        fail "$label: station [lrange $station 1 end] does not reach the segment's end"
      }
      lappend used_start {*}$used
    }
    set used_end {}
    foreach station $to_stations {
      set used {}
      foreach pin [station_pins $station] {
        if {[info exists on_bus([$pin getNet])]} {
          lappend used $pin
        }
      }
      if {![llength $used]} {
        fail "$label: station [lrange $station 1 end] is not reached from the segment's start"
      }
      lappend used_end {*}$used
    }

    lappend segments [list $bus_key $bus_title $segment_name $from_stations $to_stations $nets $cells $used_start $used_end]
  }
}
puts "bus plan: [llength $segments] segments traced"

read_spef $::env(BUS_PLAN_SPEF)

# figures of each segment
set detail [open $output/bus_plan.rpt w]
puts $detail "Bus plan of [file normalize $::env(STAGE_INPUT)] with [file normalize $::env(BUS_PLAN_SPEF)]"
puts $detail "lengths in um, slack in ps at the slow corner (scene func_slow)"
puts $detail ""
set rows {}
foreach segment $segments {
  lassign $segment bus_key bus_title segment_name from_stations to_stations nets cells start_pins end_pins
  set label "$bus_title $segment_name"

  # routed length by layer
  array unset bus_net
  array unset bus_cell
  array unset reach_to
  foreach layer $layers {
    set layer_length($layer) 0.0
  }
  set longest 0.0
  set longest_net ""
  set total 0.0
  foreach net $nets {
    set bus_net($net) 1
    set net_total 0.0
    foreach layer $layers length [wire_lengths $net] {
      set layer_length($layer) [expr {$layer_length($layer) + $length}]
      set net_total [expr {$net_total + $length}]
    }
    set total [expr {$total + $net_total}]
    if {$net_total > $longest} {
      set longest $net_total
      set longest_net [plain_name $net]
    }
  }

  # repeaters and logic between the stations
  set repeaters {}
  set logic 0
  foreach inst $cells {
    set bus_cell($inst) 1
    if {[is_repeater $inst]} {
      lappend repeaters $inst
    } else {
      incr logic
    }
  }

  # reach from the stations
  set farthest 0.0
  set farthest_end ""
  set reach_sum 0.0
  foreach pin $end_pins {
    set distance [lindex [reach $pin] 0]
    set reach_sum [expr {$reach_sum + $distance}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_end $pin
    }
  }
  set mean_reach [expr {$reach_sum / [llength $end_pins]}]

  # worst setup path at SS from the start pins on the bus to its ends
  set through [sta_pins $start_pins]
  set to [sta_pins $end_pins]
  set paths [find_timing_paths -path_delay max -scenes func_slow -through $through -to $to \
    -group_path_count 1 -endpoint_path_count 1]
  set slack ""
  foreach path $paths {
    set path_slack [$path slack]
    if {![string is double -strict $path_slack]} {
      fail "$label: slack '$path_slack' is not a number"
    }
    set path_slack [expr {$path_slack * 1e12}]
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  if {$slack eq ""} {
    fail "$label: no timed path at the slow corner"
  }

  set layer_figures [lmap layer $layers {set layer_length($layer)}]
  lappend rows [list $bus_key $bus_title $segment_name $from_stations $to_stations \
    [llength $start_pins] [llength $end_pins] [llength $nets] $logic [llength $repeaters] \
    $longest $farthest $mean_reach $total $layer_figures $slack]

  set repeater_masters {}
  foreach inst $repeaters {
    dict incr repeater_masters [[$inst getMaster] getName]
  }
  puts $detail "== $label"
  puts $detail "from: [join [lmap station $from_stations {lrange $station 1 end}] {, }] ([llength $start_pins] pins on the bus)"
  puts $detail "to:   [join [lmap station $to_stations {lrange $station 1 end}] {, }] ([llength $end_pins] pins on the bus)"
  puts $detail [format "nets %d, logic cells %d, repeaters %d" [llength $nets] $logic [llength $repeaters]]
  puts $detail [format "routed length: total %.1f, longest net %.1f (%s)" $total $longest $longest_net]
  puts $detail "by layer: [join [lmap layer $layers {format "%s %.1f" $layer $layer_length($layer)}] {, }]"
  puts $detail "stations on the bus, centre and extent of their pins:"
  foreach {side pins} [list from $start_pins to $end_pins] {
    set xs [lmap pin $pins {lindex [pin_centre $pin] 0}]
    set ys [lmap pin $pins {lindex [pin_centre $pin] 1}]
    puts $detail [format "  %-4s x %6.1f (%.1f to %.1f), y %6.1f (%.1f to %.1f)" $side \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  puts $detail [format "reach, pin to pin: mean %.1f, farthest chain %.1f" $mean_reach $farthest]
  foreach pin [chain_pins $farthest_end] {
    puts $detail [format "  %8.2f %8.2f  %s" {*}[pin_centre $pin] [pin_name $pin]]
  }
  puts $detail "repeaters by cell: [expr {[dict size $repeater_masters] ? $repeater_masters : "none"}]"
  foreach name [lsort -dictionary [lmap inst $repeaters {plain_name $inst}]] {
    puts $detail "  $name"
  }
  puts $detail [format "worst setup slack at SS: %.1f" $slack]
  close $detail
  report_checks -path_delay max -scenes func_slow -through $through -to $to -fields {slew cap fanout} -digits 3 \
    >> $output/bus_plan.rpt
  set detail [open $output/bus_plan.rpt a]
  puts $detail ""
}
close $detail

# a station as written in the tables, its pins only where they are not a register's
proc station_text {station} {
  lassign $station kind pattern pin_pattern
  if {$kind eq "port"} {
    return "port $pattern"
  }
  if {$pin_pattern in {^QN?$ ^D$}} {
    return $pattern
  }
  return "$pattern pins $pin_pattern"
}

# table of segments
set csv [open $output/bus_plan.csv w]
puts $csv "# written by flow/bus_plan.tcl from $::env(STAGE_INPUT) and $::env(BUS_PLAN_SPEF); lengths in um, slack in ps at SS"
puts $csv "bus,segment,from,to,start_pins,end_pins,nets,logic_cells,repeaters,longest_net,reach_worst,reach_mean,total,[join $layers ,],setup_slack_ss"
foreach row $rows {
  lassign $row bus_key bus_title segment_name from_stations to_stations starts ends net_count logic repeater_count \
    longest farthest mean_reach total layer_figures slack
  set from [join [lmap station $from_stations {station_text $station}] " "]
  set to [join [lmap station $to_stations {station_text $station}] " "]
  puts $csv [join [list $bus_key $segment_name "\"$from\"" "\"$to\"" $starts $ends $net_count $logic $repeater_count \
    [format %.1f $longest] [format %.1f $farthest] [format %.1f $mean_reach] [format %.1f $total] \
    {*}[lmap length $layer_figures {format %.1f $length}] [format %.1f $slack]] ,]
}
close $csv

# RST tables: stations, buses, segments
proc rst_table {channel header body} {
  set widths [lmap cell $header {string length $cell}]
  foreach line $body {
    set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  puts $channel [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
  puts $channel $rule
  foreach line $body {
    puts $channel [string trimright [join [lmap width $widths cell $line {format "%-*s" $width $cell}] "  "]]
  }
  puts $channel $rule
}

proc layer_shares {layer_figures total} {
  global layers
  set used {}
  foreach layer $layers length $layer_figures {
    if {$total > 0 && $length >= 0.05 * $total} {
      lappend used [format "%s %.0f%%" $layer [expr {100.0 * $length / $total}]]
    }
  }
  return [join $used ", "]
}

set station_lines {}
set segment_lines {}
set bus_order {}
foreach row $rows {
  lassign $row bus_key bus_title segment_name from_stations to_stations starts ends net_count logic repeater_count \
    longest farthest mean_reach total layer_figures slack
  set from [join [lmap station $from_stations {format "``%s``" [station_text $station]}] " "]
  set to [join [lmap station $to_stations {format "``%s``" [station_text $station]}] " "]
  lappend station_lines [list $bus_title $segment_name $from $to $starts $ends]
  lappend segment_lines [list $bus_title $segment_name $net_count [format %.1f $longest] \
    [format "%.0f / %.0f" $farthest $mean_reach] \
    [format %.0f $total] [layer_shares $layer_figures $total] $repeater_count [format %+.0f $slack]]

  if {[lsearch -exact $bus_order $bus_key] < 0} {
    lappend bus_order $bus_key
    set bus_title_of($bus_key) $bus_title
    set bus_nets($bus_key) 0
    set bus_longest($bus_key) 0.0
    set bus_reach($bus_key) {}
    set bus_total($bus_key) 0.0
    set bus_layers($bus_key) [lrepeat [llength $layers] 0.0]
    set bus_repeaters($bus_key) 0
    set bus_slack($bus_key) $slack
  }
  incr bus_nets($bus_key) $net_count
  set bus_longest($bus_key) [expr {max($bus_longest($bus_key), $longest)}]
  lappend bus_reach($bus_key) [format %.0f $farthest]
  set bus_total($bus_key) [expr {$bus_total($bus_key) + $total}]
  set bus_layers($bus_key) [lmap sum $bus_layers($bus_key) length $layer_figures {expr {$sum + $length}}]
  incr bus_repeaters($bus_key) $repeater_count
  set bus_slack($bus_key) [expr {min($bus_slack($bus_key), $slack)}]
}
set bus_lines {}
foreach bus_key $bus_order {
  lappend bus_lines [list $bus_title_of($bus_key) $bus_nets($bus_key) [format %.1f $bus_longest($bus_key)] \
    [join $bus_reach($bus_key) ", "] [format %.0f $bus_total($bus_key)] \
    [layer_shares $bus_layers($bus_key) $bus_total($bus_key)] $bus_repeaters($bus_key) [format %+.0f $bus_slack($bus_key)]]
}

set rst [open $output/bus_plan.rst w]
puts $rst ".. written by flow/bus_plan.tcl from the final routed database and its SPEF"
puts $rst ""
rst_table $rst {bus nets "longest net (um)" "worst reach by segment (um)" "total (um)" "layers" repeaters "SS slack (ps)"} $bus_lines
puts $rst ""
rst_table $rst {bus segment nets "longest net (um)" "reach, worst / mean (um)" "total (um)" "layers" repeaters "SS slack (ps)"} $segment_lines
puts $rst ""
rst_table $rst {bus segment from to "start pins" "end pins"} $station_lines
puts $rst ""
puts $rst "Reach is the distance from one station to the next along the logic between them,"
puts $rst "summed pin to pin (Manhattan) over the nets of the chain, taken at each end pin."
puts $rst "Slack is the worst setup slack from the start pins to the end pins in ``func`` at"
puts $rst "SS with the final SPEF. Repeaters are the buffers and inverters between the stations."
close $rst

puts "bus plan: [llength $rows] segments written to $output"
