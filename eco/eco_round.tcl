# Slew and hold round of the ECO on its routed result, as the release flow's
# slew stage (flow/route_slew.tcl) makes one, with the start database's cells held:
# they are dont_touch while repair runs, so a slow start driver gets a buffer
# and never a larger cell, and they are locked by name around legalization.

read_db $::env(INPUT_DB)
source flow/session.tcl
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/timing_report.tcl
source flow/slew.tcl
source flow/repair_sdc.tcl
source eco/start_cells.tcl

set block [ord::get_db_block]
set cells [read_start_cells $::env(START_CELLS)]
check_start_cells $cells "round $::env(ECO_ROUND) input"

read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
est::set_parasitics_src detailed_routing

set stage eco_3_round_$::env(ECO_ROUND)
set report [open $::env(REPORTS_DIR)/$stage.txt w]
puts $report [timing_summary "ECO round $::env(ECO_ROUND) input, extracted parasitics"]
puts $report ""
set violators [slew_violators]
puts $report [format "Slew pins over %.1f ps: %d" $::env(SLEW_TARGET) [llength $violators]]
foreach entry $violators {
  puts $report [format "  %s %.1f ps (limit %.1f ps)" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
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

# The last round only checks
if {$::env(ECO_ROUND) >= $::env(ECO_SLEW_ROUNDS)} {
  close $report
  error "[llength $violators] slew pins and [llength $hold_pins] hold endpoints still short after\
    [expr {$::env(ECO_ROUND) - 1}] rounds"
}

set targets [dict create]
foreach entry [concat $violators $hold_pins] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $entry 0]]]]
  dict set targets [$net getName] $net
}

global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

hold_for_repair $cells $targets
set repair_options [list -slew_margin $::env(ECO_BUFFER_SLEW_MARGIN) -cap_margin $::env(ECO_BUFFER_SLEW_MARGIN) \
  -max_wire_length $::env(ECO_BUFFER_MAX_WIRE_LENGTH)]
if {[llength $violators] && [catch {repair_design {*}$repair_options} message]} {
  puts $report "repair_design on the extracted parasitics stopped: $message"
  puts $report "repair_design ran again on Steiner estimates"
  est::set_parasitics_src placement
  repair_design {*}$repair_options
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  est::set_parasitics_src detailed_routing
}

# Hold buffers go in front of start flops, so no cell is held here; the lock
# and the check after legalization keep every start cell where it was
release_cells
if {[llength $hold_pins]} {
  set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_GUARD)
  set_dont_use $hold_cells
}
release_all

set held [lock_start_cells $cells]
detailed_placement
release_start_cells $held
check_placement -verbose
check_start_cells $cells "round $::env(ECO_ROUND) after legalization"

# The signal nets of each cell that this round added, resized or moved lose their wires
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
puts $report "Round $::env(ECO_ROUND): $new_cells new cells and $changed_cells resized or moved ECO cells, on\
  [dict size $targets] target nets; [dict size $touched] nets changed, of which $destroyed had wires and lost them"
flush $report

global_route_changed_nets [dict keys $touched] $stage $report

set violations [route_changed_nets $stage $report $::env(ECO_ROUTE_ATTEMPTS)]
check_routed [dict keys $touched] wires
check_start_cells $cells "round $::env(ECO_ROUND) after detailed route"
puts $report "Router violations after the round's route: $violations"
close $report
append_report $::env(REPORTS_DIR)/$stage.txt report_wire_length -detailed_route -summary

if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_unconverged.odb
  error "the round's route left $violations violations; see $::env(REPORTS_DIR)/${stage}_drc.rpt"
}
write_db $::env(OUTPUT_DB)
