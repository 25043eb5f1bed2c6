# Repair after the tree: design rules, then setup and hold at SS and FF together

read_db $::env(INPUT_DB)
source flow/session.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Port budgets follow the tree
source flow/repair_sdc.tcl

source flow/timing_report.tcl

estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/4_repair_timing.txt w]
puts $report [timing_summary "After the tree, placement parasitics, scan_en free"]
puts $report ""
flush $report

# Design rules with margins, since routed nets come out longer than their
# Steiner trees where the router detours
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold buffers are the kit's RVT delay cells, three times the delay of a BUFx2
# for 40% more area; every other repair leaves them alone
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalizing the new cells took 6 to 8 ps of the margin at FF, so a second
# pass restores it after the first legalization
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $report [timing_summary "After repair, placement parasitics, scan_en free"]
puts $report ""
puts $report [vt_summary]
close $report
append_report $::env(REPORTS_DIR)/4_repair_timing.txt report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/4_repair_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/4_repair_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/4_repair_electrical.txt

write_db $::env(OUTPUT_DB)
