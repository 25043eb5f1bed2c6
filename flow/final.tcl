# Fill, final database and views, extraction, and final timing of one mode at SS and FF.
# With OUTPUT_DB set it builds 6_final from the routed database; without, it
# times the final database again from its SPEF.

read_db $::env(INPUT_DB)
source flow/session.tcl
set block [ord::get_db_block]

if {[info exists ::env(OUTPUT_DB)]} {
  # Fill every row around the taps; no decap, whose shapes can break spacing
  # to wires placed before it
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cell_area 0.0
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
  set unfilled [expr {($row_area - $cell_area) / 1e6}]
  puts "Row area left unfilled: [format %.3f $unfilled] um2"
  if {$unfilled > 1e-3} {
    error "rows are not filled: [format %.3f $unfilled] um2 left"
  }

  # The DEF and the database go out before extraction, which drops the router's patches
  write_db $::env(OUTPUT_DB)
  write_def [file rootname $::env(OUTPUT_DB)].def
  write_verilog -remove_cells [lsort -unique $physical] [file rootname $::env(OUTPUT_DB)].v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FINAL_SPEF)
}

# One RC rule set serves both corners
read_spef -corner slow $::env(FINAL_SPEF)
read_spef -corner fast $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set mode [lindex [split [file tail $::env(MODE_SDC)] .] end-1]

source flow/timing_report.tcl

# Flops that no clock edge reaches: OpenSTA passes no rising edge through a
# clock gate whose enable is held at 1, as in the shift mode, so those flops
# go untimed here while sign-off times them
set unclocked 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name=~SDF*"] -filter "name==CLK"] {
  if {[string match -nocase *inf* [get_property $pin arrival_max_rise]]} {
    incr unclocked
  }
}

set path $::env(REPORTS_DIR)/6_final_$mode.txt
set report [open $path w]
puts $report [timing_summary "Final timing, $mode mode ([file tail $::env(MODE_SDC)] as written), extracted parasitics"]
puts $report ""
puts $report "Flops with no clock at their clock pin: $unclocked"
puts $report [vt_summary]

# Shift again with the gates passing the clock: scan_en held at 1 on the
# flops' SE pins only, so that the gated registers are timed as well
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name=~SDF*"] -filter "name==SE"]
  set_false_path -from [get_clocks core_clk] -through [get_ports $::env(SCAN_ENABLE)] -to [get_clocks fab_clk]
  set_false_path -from [get_clocks fab_clk] -through [get_ports $::env(SCAN_ENABLE)] -to [get_clocks core_clk]
  puts $report ""
  puts $report [timing_summary "Shift mode with scan_en held on the flops' SE pins only, clock gates passing"]
}
close $report
append_report $path report_design_area
foreach corner {slow fast} {
  set channel [open $path a]
  puts $channel "\nClock latency and skew, $corner corner"
  close $channel
  report_clock_latency -scenes $corner -digits 1 >> $path
  report_clock_skew -setup -scenes $corner -digits 1 >> $path
  report_clock_skew -hold -scenes $corner -digits 1 >> $path
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/6_final_${mode}_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/6_final_${mode}_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/6_final_${mode}_electrical.txt
