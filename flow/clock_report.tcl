# Insertion delay and skew of each clock at the registers and memory clock pins, by mode and corner

set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_corners.tcl

# A routed database is extracted, any other estimated from its placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/clock_report.spef
  read_spef $::env(REPORT_DIR)/clock_report.spef
} else {
  estimate_parasitics -placement
}

# Rising-edge arrival at a pin, midway between early and late, as
# {clock time} pairs. Derates are included, as sign-off counts them.
proc arrivals {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    lappend found $clock [expr {($early + $late) / 2.0}]
  }
  return $found
}

set registers {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  lappend registers $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend memories [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}

set report [open $::env(REPORT_DIR)/clock_report.rpt w]
puts $report [format "%-11s %-11s %7s %9s %9s %9s %9s   %s" scene clock registers "min ps" "mean ps" "max ps" "skew ps" "memory pins (ps from the register mean)"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  array unset times
  foreach pin $registers {
    foreach {clock time} [arrivals $scene $pin] {
      lappend times($clock) $time
    }
  }
  foreach clock [lsort [array names times]] {
    set values [lsort -real $times($clock)]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [lindex $values 0]
    set high [lindex $values end]
    set offsets {}
    set worst 0.0
    foreach pin $memories {
      foreach {memory_clock time} [arrivals $scene $pin] {
        if {$memory_clock eq $clock} {
          set offset [expr {$time - $mean}]
          set worst [expr {max($worst, abs($offset))}]
          lappend offsets [format "%s %+.0f" [get_full_name $pin] $offset]
        }
      }
    }
    set memory_summary [expr {[llength $offsets] ? [format "%d, worst %.0f" [llength $offsets] $worst] : "none"}]
    puts $report [format "%-11s %-11s %7d %9.1f %9.1f %9.1f %9.1f   %s" $scene $clock [llength $values] \
      $low $mean $high [expr {$high - $low}] $memory_summary]
    foreach line $offsets {
      puts $report "    $line"
    }
  }
}
close $report
