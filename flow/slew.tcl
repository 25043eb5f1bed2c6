# Slew checks of the routed ECO stages

# Pins over their limit at any corner, as {pin limit slew}
proc slew_violators {} {
  set path [file join $::env(REPORTS_DIR) slew_check.txt]
  report_check_types -max_slew -violators > $path
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  file delete $path
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin limit slew]} {
      error "unparsed line of the slew check: $line"
    }
    lappend pins [list $pin $limit $slew]
  }
  return $pins
}

# Worst slew over the load pins of a driver's net, at any corner (ps)
proc load_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
    foreach corner {slow fast} {
      sta::set_cmd_scene $corner
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  sta::set_cmd_scene slow
  return $worst
}

# The design's slew limit: Liberty's 320 ps less the 2% that flow/repair_sdc.tcl keeps
proc design_slew_limit {} {
  return $::env(SLEW_TARGET)
}

# Hold endpoints below a margin at either corner, as {pin slack}
proc hold_violators {margin} {
  set endpoints [dict create]
  foreach corner {slow fast} {
    set path [file join $::env(REPORTS_DIR) hold_check.txt]
    report_checks -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin -format end > $path
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $path
    foreach line $lines {
      if {[regexp {^\s*$|^No paths found\.$|^min_delay/hold group |^Endpoint\s|^\s+Delay\s|^-+$|^\s+Required\s+Actual$} $line]} {
        continue
      }
      if {![regexp {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+)} $line -> pin slack]} {
        error "unparsed line of the hold check: $line"
      }
      if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
        dict set endpoints $pin $slack
      }
    }
  }
  set pins {}
  dict for {pin slack} $endpoints {
    lappend pins [list $pin $slack]
  }
  return $pins
}
