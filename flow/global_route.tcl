# Global route on M2-M7, then timing and repair with global-route parasitics

# Session: SS and FF Liberty, the SRAMs' typical view in both
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# As in repair after the tree: scan_en live, its crossings and setup dropped
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set_false_path -setup -from [get_ports $::env(SCAN_ENABLE)]
set_false_path -from [get_clocks core_clk] -through [get_ports $::env(SCAN_ENABLE)] -to [get_clocks fab_clk]
set_false_path -from [get_clocks fab_clk] -through [get_ports $::env(SCAN_ENABLE)] -to [get_clocks core_clk]

# Signals on M2-M7, clocks on M4-M7; M8 and M9 carry power only. The lower
# layers lose more capacity, since their tracks also serve pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Resistance-aware layer assignment puts long nets on the upper layers. Without it
# the routed estimate missed setup by 245 ps and hold by 155 ps, with it by 50 and 8.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose -resistance_aware
write_guides $::env(RESULTS_DIR)/5_1_route.guide
report_wire_length -global_route -summary

proc timing_summary {title} {
  set lines [list $title [format "%-6s %-6s %-10s %9s %11s %8s" corner check clock wns tns failing]]
  foreach corner {slow fast} {
    foreach check {max min} {
      foreach clock {core_clk fab_clk} {
        # Each search frees the path ends of the one before
        set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $check -scenes $corner \
          -path_group $clock] 0] slack]]
        set failing [find_timing_paths -path_delay $check -scenes $corner -path_group $clock \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path_end $failing {
          set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
        }
        lappend lines [format "%-6s %-6s %-10s %9.1f %11.1f %8d" $corner \
          [expr {$check eq "max" ? "setup" : "hold"}] $clock $worst $tns [llength $failing]]
      }
    }
  }
  return [join $lines "\n"]
}

estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/5_1_global_route.txt w]
puts $report [timing_summary "After global route, global-route parasitics, scan_en free"]
puts $report ""
flush $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format full_clock_expanded > $::env(REPORTS_DIR)/5_1_global_route_paths_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 -format full_clock_expanded >> $::env(REPORTS_DIR)/5_1_global_route_paths_before.txt
write_db [file rootname $::env(OUTPUT_DB)]_unrepaired.odb

# Repair on the routed estimate; moved and new cells are routed again. Setup
# repair is left out: on the first routed estimate it made no progress in 30
# minutes on 528 endpoints.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
puts $report [timing_summary "After repair at global route, global-route parasitics, scan_en free"]
close $report
report_design_area >> $::env(REPORTS_DIR)/5_1_global_route.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_global_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_1_global_route_paths.txt

# The technology LEF has no antenna rules, so this records an empty check
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.txt

write_db $::env(OUTPUT_DB)
