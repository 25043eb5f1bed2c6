# Slew and hold ECO on the routed design: the nets that the threshold-voltage
# swaps of flow/route_eco.tcl leave over their slew limit get buffers from
# repair_design, and the endpoints they leave short of hold get delay cells from
# repair_timing, both judged on the routed design's extracted parasitics. Only
# those nets may change: every other net is dont_touch while repair runs. Only
# new and resized cells move, the wires of the changed nets go, and the detailed
# router routes them among the kept wires of every other net.
#
# The nets left over the limit are long routes whose far pins are slow from
# wire resistance, not from their drivers (runs/slew_eco.rst). The hold
# endpoints left short are those whose path has no cell left to slow down,
# after routing moved their clocks apart (runs/hold_repair.rst).

read_db $::env(INPUT_DB)
source flow/session.tcl
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/timing_report.tcl
source flow/slew.tcl
source flow/repair_sdc.tcl
source flow/route_procs.tcl

set block [ord::get_db_block]

# The threshold-voltage swaps keep every wire, so the routed design's SPEF holds
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
est::set_parasitics_src detailed_routing

set stage 5_5_slew_$::env(SLEW_ROUND)
set report [open $::env(REPORTS_DIR)/$stage.txt w]
set violators [slew_violators]
puts $report [format "Slew pins over their limit after the threshold-voltage swaps: %d" [llength $violators]]
foreach entry $violators {
  puts $report [format "  %s %.1f ps (limit %.1f ps)" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
# Hold endpoints that the swaps left below 0 ps take delay cells up to the
# swaps' margin. Those between 0 ps and that margin stay as the swaps left them,
# since a delay cell at an SRAM pin can stand over the macro before legalization,
# where the repair's own route stops (GRT-0183, runs/hold_repair.rst).
set hold_pins [hold_violators 0]
puts $report [format "Hold endpoints below 0 ps at SS or FF: %d" [llength $hold_pins]]
foreach entry $hold_pins {
  puts $report [format "  %s %.1f ps" {*}$entry]
}
puts $report ""
flush $report
if {![llength $violators] && ![llength $hold_pins]} {
  puts $report "No net to change; the database is written unchanged"
  close $report
  write_db $::env(OUTPUT_DB)
  exit
}

# A changed net's new route can come out over the limit or short of hold, so
# each round's routed result is extracted and checked by the next; the last
# round only checks
if {$::env(SLEW_ROUND) >= $::env(ECO_SLEW_ROUNDS)} {
  close $report
  error "[llength $violators] slew pins and [llength $hold_pins] hold endpoints still short after\
    [expr {$::env(SLEW_ROUND) - 1}] rounds"
}

# Nets to change: those of the pins over their slew limit and of the short
# hold endpoints
set targets [dict create]
foreach entry [concat $violators $hold_pins] {
  set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
  dict set targets [get_full_name $net] $net
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Drivers step up in size before the global router's incremental mode starts,
# so that their nets keep the guides of the global-route stage. A new global
# route of such a net ran along a full M6 row over the SRAM band, and the
# detailed router shorted it there (runs/release_1_3.rst). An upsized driver
# sends the whole design through detailed routing again, which moved other long
# nets' detours by up to 14%, so every net over ECO_UPSIZE_SHARE percent of the
# target steps up until its loads are under that share, or as far as it helps.
# Without a pin over the limit nothing is upsized, since the whole-design
# route would follow.
set upsize_limit [expr {[design_slew_limit] * $::env(ECO_UPSIZE_SHARE) / 100.0}]
set candidates {}
if {[llength $violators]} {
  set_max_transition $upsize_limit [current_design]
  set candidates [slew_violators]
  set_max_transition [design_slew_limit] [current_design]
}
set violator_nets [dict create]
foreach entry $violators {
  dict set violator_nets [get_full_name [get_nets -of_objects [get_pins [lindex $entry 0]]]] 1
}
puts $report [format "Nets with a load over %.1f ps: %d pins" $upsize_limit [llength $candidates]]
set upsized [dict create]
set kept [dict create]
set buffer_targets 0
foreach entry $candidates {
  set net [get_nets -of_objects [get_pins [lindex $entry 0]]]
  set net_name [get_full_name $net]
  if {[dict exists $upsized $net_name] || [dict exists $kept $net_name]} {
    continue
  }
  dict set kept $net_name 1
  set violator [dict exists $violator_nets $net_name]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    incr buffer_targets $violator
    continue
  }
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set master ""
  if {$driver ne ""} {
    set driver_name [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
  }
  if {![regexp {^(BUF|INV)x([0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> family size vt]
      || [lsearch -exact $::env(ECO_UPSIZE_$family) $size] < 0} {
    incr buffer_targets $violator
    continue
  }
  set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  set input_driver [lindex [get_pins -of_objects $input_net -filter "direction==output"] 0]
  set sizes $::env(ECO_UPSIZE_$family)
  set original [load_slew [get_pins $driver_name]]
  set best $master
  set best_slew $original
  foreach bigger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
    replace_cell $cell ${family}x${bigger}_ASAP7_75t_$vt
    set slew [load_slew [get_pins $driver_name]]
    set input_slew [expr {$input_driver eq "" ? 0.0 : [load_slew $input_driver]}]
    if {$input_slew > [design_slew_limit]} {
      break
    }
    if {$slew < $best_slew} {
      set best ${family}x${bigger}_ASAP7_75t_$vt
      set best_slew $slew
    }
    if {$slew <= $upsize_limit} {
      break
    }
  }
  replace_cell $cell $best
  if {$best eq $master || $best_slew > 0.95 * [design_slew_limit]} {
    replace_cell $cell $master
    incr buffer_targets $violator
    continue
  }
  dict unset kept $net_name
  dict set upsized $net_name [sta::sta_to_db_inst $cell]
  puts $report [format "Upsized %s from %s to %s: loads from %.1f to %.1f ps" \
    [get_full_name $cell] $master $best $original $best_slew]
}
puts $report "Upsized drivers: [dict size $upsized]; nets over the limit left to repair_design: $buffer_targets"

# Only the upsized cells move
proc legalize_changed {block reference} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $reference $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
if {[dict size $upsized]} {
  legalize_changed $block $before
}
set settled [dict create]
foreach inst [$block getInsts] {
  dict set settled [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The global router's database callbacks are live on a routed design: its
# incremental mode must be on before any other change
global_route -start_incremental

set_dont_touch [get_nets -hierarchical *]
unset_dont_touch [dict values $targets]
foreach net_name [dict keys $upsized] {
  set_dont_touch [get_nets $net_name]
}
# Repair buffers a net by its Steiner tree, which is about half as long as these
# routes, so the slew margin alone left three of five nets as they were. A
# maximum wire length splits them. Repair stops on a net whose stored guides
# miss a pin (RSZ-0074); it then runs again on Steiner estimates of the target
# nets, with the extracted parasitics read again for the rest.
set repair_options [list -slew_margin $::env(ECO_BUFFER_SLEW_MARGIN) -cap_margin $::env(ECO_BUFFER_SLEW_MARGIN) \
  -max_wire_length $::env(ECO_BUFFER_MAX_WIRE_LENGTH)]
if {$buffer_targets && [catch {repair_design {*}$repair_options} message]} {
  puts $report "repair_design on the extracted parasitics stopped: $message"
  puts $report "repair_design ran again on Steiner estimates"
  est::set_parasitics_src placement
  repair_design {*}$repair_options
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  est::set_parasitics_src detailed_routing
}

# Delay cells on the short hold endpoints' nets, where setup keeps the ECO's
# guard
if {[llength $hold_pins]} {
  set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_GUARD)
  set_dont_use $hold_cells
}
unset_dont_touch [get_nets -hierarchical *]
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    error "[$net getName] is still dont_touch"
  }
}

# Legalize the new and resized cells only: the rest, upsized drivers too, is
# locked meanwhile
legalize_changed $block $settled
check_placement -verbose

# The signal nets of each new, resized or moved cell lose their wires
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master x y
    if {$old_master eq [[$inst getMaster] getName] && [list {*}[$inst getLocation]] eq [list $x $y]} {
      continue
    }
    incr changed_cells
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set destroyed [destroy_wires [dict values $touched]]
puts $report "Buffer stage: $new_cells new cells and $changed_cells resized or moved, on [dict size $targets] target nets;\
  [dict size $touched] nets changed, of which $destroyed still had wires and lost them; every other net keeps its wires"
flush $report

global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt

# An upsized driver's pin that legalization moved out of its net's guides gets
# guides from its place to the nearest one
set extended 0
foreach inst [dict values $upsized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr extended [cover_pin $net $iterm]
    }
  }
}
puts $report "Upsized nets keep their guides; $extended pins needed guides extended"

# Routed alone among the kept wires, the upsized nets still ended with 83
# violations along their old guides, where neighbours had taken the tracks in
# the first route's negotiation. With an upsized driver every signal wire goes,
# and the whole design is routed again on its guides, as in the route stage.
if {[dict size $upsized]} {
  set signal_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend signal_nets $net
    }
  }
  puts $report "Whole-design route: [destroy_wires $signal_nets] signal nets lost their wires"
}
flush $report

set violations [route_changed_nets $stage $report $::env(ECO_ROUTE_ATTEMPTS)]
puts $report "Router violations after the ECO route: $violations"
close $report
append_report $::env(REPORTS_DIR)/$stage.txt report_wire_length -detailed_route -summary

if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_unconverged.odb
  error "the slew ECO's route left $violations violations; see $::env(REPORTS_DIR)/${stage}_drc.rpt"
}
write_db $::env(OUTPUT_DB)
