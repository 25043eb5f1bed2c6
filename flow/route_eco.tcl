# Timing and slew ECO on the routed, extracted design: threshold-voltage swaps,
# which keep every pin and every wire in place. This session chooses the swaps
# and writes them as a list; flow/scripts/apply_swaps.py makes them on the
# routed database, since a swap in a session with the global router loaded
# drops the wires of the cell's nets (99 nets came out open that way).
#
# Hold is mended by slower threshold voltages only. Nets that stay over their
# slew limit with the fastest driver go to the buffer stage (flow/route_slew.tcl).
#
# The parasitics are the routed design's, extracted in a session of its own
# (flow/eco_extract.tcl), since extraction re-encodes the wires it reads.

read_db $::env(INPUT_DB)
source flow/session.tcl
source flow/timing_report.tcl
source flow/slew.tcl
source flow/repair_sdc.tcl

# The global router's database callbacks are live on a routed design, and a
# swap crashes them unless the incremental mode is on
global_route -start_incremental

read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
est::set_parasitics_src detailed_routing

stage_summary $::env(REPORTS_DIR)/5_3_eco.txt w "Routed, extracted parasitics, scan_en free, before the ECO" \
  $::env(REPORTS_DIR)/5_3_eco_electrical_before.txt

# Cell pins, by master, before the swaps
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
  -repair_tns 100 -skip_last_gasp

proc faster_master {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}

# Slew swaps
# A driver steps to faster threshold voltages until every load is within the
# limit less ECO_SLEW_MARGIN percent. Its wires stay, so the final extraction
# gives the same slews and a small margin is enough.
set slew_limit [design_slew_limit]
set slew_target [expr {$slew_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set slew_fixed [dict create]
set slew_swaps 0
set slew_before [slew_violators]
set slew_nets [dict create]
foreach entry $slew_before {
  lassign $entry pin limit slew
  if {$limit != $slew_limit} {
    error "$pin has a slew limit of $limit ps, the design $slew_limit ps"
  }
  # A port or a clock driver is left to the buffer stage
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver ne "" && [llength [get_property $driver clocks]] == 0} {
    dict set slew_nets [get_full_name $driver] $driver
  }
}
dict for {name driver} $slew_nets {
  set cell [get_cells -of_objects $driver]
  set start [get_property $cell ref_name]
  set master $start
  set slew [load_slew $driver]
  while {$slew > $slew_target && [set faster [faster_master $master]] ne ""} {
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    set master $faster
    set slew [load_slew $driver]
  }
  if {$master ne $start} {
    incr slew_swaps
    dict set slew_fixed [get_full_name $cell] 1
  }
}
set slew_after_swaps [slew_violators]

# Hold: a cell on a short path takes the next slower threshold voltage (SLVT to
# LVT, LVT to RVT), which adds delay without a new wire. The cell chosen is the
# one on the path with the most setup slack, and only if that slack stays above
# ECO_HOLD_SETUP_GUARD. Hold repair proper inserts buffers, which need wires.
proc slower_master {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower]} {
    return $slower
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return $slower
  }
  return ""
}

# Path ends are freed by the next search and by any change, so each round first
# copies what it needs from them: each short endpoint, its slack, and the cells
# on its path with their setup slack.
set hold_swaps 0
set hold_slew_refused 0
set hold_unfixed {}
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set ends {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
      lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] \
        [[$path_end path] pins]]
    }
  }
  # Property queries below may search again, so no path end is read after them
  set short {}
  foreach entry $ends {
    lassign $entry endpoint slack pins
    set candidates {}
    foreach pin $pins {
      # The clock network is no candidate: a slower clock buffer moves the
      # arrival at every register it clocks
      if {[get_property $pin direction] ne "output" || [llength [get_property $pin clocks]] > 0} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $lib_cell] || [slower_master $lib_cell] eq ""} {
        continue
      }
      lappend candidates [list $cell [get_property $pin slack_max]]
    }
    lappend short [list $endpoint $slack $candidates]
  }
  if {$short eq {}} {
    break
  }
  set changed 0
  set swapped_now {}
  set handled {}
  foreach entry $short {
    lassign $entry endpoint slack candidates
    if {[dict exists $handled $endpoint]} {
      continue
    }
    dict set handled $endpoint 1
    set best ""
    set best_slack $::env(ECO_HOLD_SETUP_GUARD)
    foreach candidate $candidates {
      lassign $candidate cell setup_slack
      if {![dict exists $swapped_now [get_full_name $cell]] && ![dict exists $slew_fixed [get_full_name $cell]] \
        && $setup_slack > $best_slack} {
        set best $cell
        set best_slack $setup_slack
      }
    }
    if {$best eq ""} {
      dict set hold_unfixed $endpoint $slack
      continue
    }
    dict unset hold_unfixed $endpoint
    set master [get_property $best ref_name]
    replace_cell $best [lindex [get_lib_cells */[slower_master $master]] 0]
    dict set swapped_now [get_full_name $best] 1
    # A slower driver must keep its loads within the slew target
    set output [lindex [get_pins -of_objects $best -filter "direction==output"] 0]
    if {[load_slew $output] > $slew_target} {
      replace_cell $best [lindex [get_lib_cells */$master] 0]
      dict set hold_unfixed $endpoint $slack
      incr hold_slew_refused
      continue
    }
    incr hold_swaps
    set changed 1
  }
  if {!$changed} {
    break
  }
}

# Every cell keeps its place and its layout
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name, which has no wires"
  }
  lassign [dict get $before $name] old_master x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    error "the ECO moved $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $old_master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    if {$base ne $old_base} {
      error "the ECO changed $name from $old_master to $master, not a threshold-voltage swap"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the ECO removed cells"
}

set slew_after [slew_violators]
set report [open $::env(REPORTS_DIR)/5_3_eco.txt a]
puts $report [timing_summary "After the ECO: $swapped cells swapped in place ($slew_swaps of them for slew, $hold_swaps for hold), extracted parasitics, scan_en free"]
puts $report ""
puts $report [format "Slew (limit %.1f ps, target %.1f ps): %d pins over the limit before the ECO, %d after the slew swaps, %d at the end" \
  $slew_limit $slew_target [llength $slew_before] [llength $slew_after_swaps] [llength $slew_after]]
puts $report "Hold swaps refused for the slew target: $hold_slew_refused"
foreach entry $slew_after {
  puts $report [format "Slew pin over its limit, left to the buffer stage: %s %.1f ps" [lindex $entry 0] [lindex $entry 2]]
}
dict for {endpoint slack} $hold_unfixed {
  puts $report [format "Hold endpoint with no cell to slow down: %s (%.1f ps)" $endpoint $slack]
}
puts $report [vt_summary]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_3_eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_3_eco_paths.txt

set channel [open $::env(SWAP_LIST) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $channel "[$inst getName] $master"
  }
}
close $channel
