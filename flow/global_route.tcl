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
write_guides $::env(RESULTS_DIR)/5_1_route.guide
report_wire_length -global_route -summary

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

# No repair here. Hold repair with an incremental global route lost the
# resistance-aware layers (hold at FF went from +0.2 to -19.2 ps), and setup
# repair made no progress in 30 minutes. Both are done on the extracted routed
# design (flow/route_eco.tcl).

# The technology LEF has no antenna rules, so no antenna check runs here
# (it took 12 minutes to report nothing)

write_db $::env(OUTPUT_DB)
