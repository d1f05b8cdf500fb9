# Bank gates' branches: their registers' clock arrival against the flops that launch into them

# Rising-edge arrival at a clock pin, midway between early and late, with
# its clock
proc clock_rise {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text match clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return ""
}

proc rise_arrival {scene pin} {
  lindex [clock_rise $scene $pin] 1
}

# greatest slew at a pin in a scene
proc pin_slew {scene pin} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 2 $pin]
  set worst 0.0
  foreach {match low high} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
    set worst [expr {max($worst, $high)}]
  }
  return $worst
}

# greatest slew at TT at the sinks of a net
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [timer_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [pin_slew func_typ $pin])}]
    }
  }
  return $worst
}

# register instances below a gate's output, through the tree's buffers
proc branch_registers {gate} {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set registers {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# A bank gate sits inside a unit and clocks registers only; unit gates sit
# in the top module, memory gates clock a macro.
proc bank_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [llength [split [$inst getName] .]] <= 2} {
      continue
    }
    set memory 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set memory 1
      }
    }
    if {!$memory} {
      lappend gates $inst
    }
  }
  return $gates
}

proc timer_name {inst} {
  string map {\\ ""} [$inst getName]
}

# For each bank gate: {gate registers launching capture_mean launch_mean}
# at a scene. Launching flops are the registers outside the branch whose
# paths end at its registers' data pins.
proc branch_offsets {scene gates} {
  set rows {}
  foreach gate $gates {
    set own {}
    set data {}
    set capture {}
    set clock ""
    foreach inst [branch_registers $gate] {
      dict set own [timer_name $inst] 1
      lassign [clock_rise $scene [get_pins [timer_name $inst]/CLK]] clock arrival
      if {$clock ne ""} {
        lappend capture $arrival
        set capture_clock $clock
      }
      if {[$inst findITerm D] ne "NULL"} {
        lappend data [get_pins [timer_name $inst]/D]
      }
    }
    set launch {}
    if {[llength $data] && [llength $capture]} {
      foreach start [get_fanin -to $data -flat -startpoints_only] {
        if {[get_property $start is_port] || ![get_property $start is_register_clock]
            || [dict exists $own [get_full_name [get_property $start instance]]]} {
          continue
        }
        lassign [clock_rise $scene $start] clock arrival
        if {$clock eq $capture_clock} {
          lappend launch $arrival
        }
      }
    }
    if {![llength $capture] || ![llength $launch]} {
      continue
    }
    lappend rows [list $gate [llength $capture] [llength $launch] \
      [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}] [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]]
  }
  return $rows
}
