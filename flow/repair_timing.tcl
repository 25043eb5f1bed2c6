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
# for 40% more area. At 75 to 85 ps each at SS they took 39 ps of setup slack
# until the repair kept the setup margin too; BUFx2 then takes any endpoint
# left over. Every other repair leaves the delay cells alone.
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
set_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Each hold cell goes to the middle of its loads. The repair leaves some at
# their drivers, where the delay cells' weak outputs drove 20 to 40 um nets
# whose routes around the SRAMs gave up to 840 ps of slew.
proc hold_cells_to_loads {block reach} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found x0 y0
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      incr moved
    }
  }
  return $moved
}
set block [ord::get_db_block]
set reach [expr {round($::env(HOLD_CELL_REACH) * [$block getDbUnitsPerMicron])}]
set moved [hold_cells_to_loads $block $reach]

# Legalizing the new cells took 6 ps of the margin at FF on a few endpoints, so
# a second pass restores it after the first legalization
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
incr moved [hold_cells_to_loads $block $reach]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts $report [timing_summary "After repair, placement parasitics, scan_en free"]
puts $report ""
puts $report [vt_summary]
puts $report "Hold cells moved to their loads: $moved"
close $report
append_report $::env(REPORTS_DIR)/4_repair_timing.txt report_design_area
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/4_repair_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/4_repair_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/4_repair_electrical.txt

write_db $::env(OUTPUT_DB)
