# Pin sets of nets, by name

# Every instance pin and port of a net, sorted. A buffer put in series
# leaves the net with as many pins as before, so an ECO compares these sets
# and never the pin count.
proc net_pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_pin_sets {block} {
  set sets [dict create]
  foreach net [$block getNets] {
    dict set sets [$net getName] [net_pin_set $net]
  }
  return $sets
}
