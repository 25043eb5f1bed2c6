# Global route on M2-M7, then timing with global-route parasitics

read_db $::env(INPUT_DB)
source flow/session.tcl

source flow/repair_sdc.tcl

# The lower layers lose more capacity, since their tracks also serve pin access
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Resistance-aware layer assignment puts long nets on the upper layers. Without it
# the routed estimate missed setup by 245 ps and hold by 155 ps, with it by 50 and 8.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose -resistance_aware

source flow/timing_report.tcl

estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_global_route.txt w]
puts $report [timing_summary "After global route, global-route parasitics, scan_en free"]
puts $report ""
flush $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format full_clock_expanded > $::env(REPORTS_DIR)/5_1_global_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format full_clock_expanded >> $::env(REPORTS_DIR)/5_1_global_route_paths.txt
close $report
append_report $::env(REPORTS_DIR)/5_1_global_route.txt report_design_area

# Design rules on the global-route parasitics. Nets that the router detours
# come out much longer than their Steiner trees: placement parasitics showed
# none of the 1,169 slew pins of the closure run's routed design, and these
# parasitics show 805 report lines (runs/closure.rst). Each round repairs, and
# the incremental route then routes the new and changed nets; the new routes
# can detour again, so a second round takes what the first left (74 lines in
# the trial).
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/5_1_global_route_electrical_before.txt
set block [ord::get_db_block]

# Cell masters by name, before a repair
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes new and resized cells only, then routes the changed nets. A
# legalization that also moved 117 clock buffers and 236 hold buffers sent
# their nets through the incremental route, and hold at FF fell from +0.5 to
# -52.6 ps in the trial.
proc legalize_and_route {block masters} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# Long nets across the SRAM band come out of detailed routing far slower than
# their global routes say, and buffers added after routing cannot find M6 tracks
# over the band: those nets are split here, while every net is still routed
set wire_limit {}
if {$::env(GRT_MAX_WIRE_LENGTH) > 0} {
  set wire_limit [list -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)]
}
set report [open $::env(REPORTS_DIR)/5_1_global_route.txt a]
for {set round 1} {$round <= $::env(GRT_REPAIR_ROUNDS)} {incr round} {
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  puts $report "Design-rule round $round: $slew_pins slew and $cap_pins capacitance violations before it"
  flush $report
  if {$slew_pins == 0 && $cap_pins == 0} {
    break
  }
  global_route -start_incremental
  set masters [cell_masters $block]
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) {*}$wire_limit
  legalize_and_route $block $masters
}
puts $report "After the design-rule rounds: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"
puts $report ""
close $report

# The buffers on long nets make their data earlier: in the trial hold at FF went
# from +0.5 to -12.9 ps (46 endpoints, SRAM write data among them) with setup
# unchanged. Hold repair here, with the router's incremental mode on, made no
# progress in 15 minutes on 1,774 endpoints under a 15 ps margin, so hold is
# left to the margin of the repair stage and to the routed ECO's swaps.

check_placement -verbose
write_guides $::env(RESULTS_DIR)/5_1_route.guide
report_wire_length -global_route -summary

estimate_parasitics -global_routing
stage_summary $::env(REPORTS_DIR)/5_1_global_route.txt a \
  "After design-rule repair and incremental global route, global-route parasitics, scan_en free" \
  $::env(REPORTS_DIR)/5_1_global_route_electrical.txt

# No setup repair here: it made no progress in 30 minutes on these parasitics.
# Setup is mended by threshold-voltage swaps on the extracted routed design
# (flow/route_eco.tcl).

# The technology LEF has no antenna rules, so no antenna check runs here
# (it took 12 minutes to report nothing)

write_db $::env(OUTPUT_DB)
