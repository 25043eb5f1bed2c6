# Detailed route on the global-route guides; a run that does not converge stops here
read_db $::env(INPUT_DB)

# M8 and M9 stay with the grid
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt

set violations [drt::detailed_route_num_drvs]
set report [open $::env(REPORTS_DIR)/5_2_route.txt w]
puts $report "Router violations after the last iteration: $violations"
close $report
source flow/timing_report.tcl
append_report $::env(REPORTS_DIR)/5_2_route.txt report_wire_length -detailed_route -summary
append_report $::env(REPORTS_DIR)/5_2_route.txt report_design_area

if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_unconverged.odb
  error "detailed routing left $violations violations; see $::env(REPORTS_DIR)/5_2_route_drc.rpt"
}
write_db $::env(OUTPUT_DB)
