# First route of the ECO's new cells among the start database's kept wires

read_db $::env(INPUT_DB)
source flow/session.tcl
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/timing_report.tcl
source flow/repair_sdc.tcl
source eco/start_cells.tcl

set block [ord::get_db_block]
set cells [read_start_cells $::env(START_CELLS)]
set stage eco_2_route
set report [open $::env(REPORTS_DIR)/$stage.txt w]

# The netlist edit ran in another session, so the global router has not seen
# it; the changed nets are marked for it below, once their cells are placed
global_route -start_incremental
global_connect
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    incr new_cells
  }
}
puts $report "New cells from the netlist edit: $new_cells"

# Design rules of the changed nets on Steiner estimates
estimate_parasitics -placement
set targets [new_cell_nets $cells]
hold_for_repair $cells $targets
repair_design -slew_margin $::env(ECO_BUFFER_SLEW_MARGIN) -cap_margin $::env(ECO_BUFFER_SLEW_MARGIN) \
  -max_wire_length $::env(ECO_BUFFER_MAX_WIRE_LENGTH)
release_all

# New cells go to free sites next to their targets; every start cell is locked
set held [lock_start_cells $cells]
detailed_placement
release_start_cells $held
check_placement -verbose
check_start_cells $cells "after legalization"

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    incr added
  }
}
puts $report "New cells after repair: $added"

# The changed nets lose their wires and are routed again; every other net keeps its own
set targets [new_cell_nets $cells]
set destroyed [destroy_wires [dict values $targets]]
puts $report "Nets to route: [dict size $targets], of which $destroyed had wires"
foreach name [lsort [dict keys $targets]] {
  puts $report "  $name"
}
flush $report

global_route_changed_nets [dict keys $targets] $stage $report
set violations [route_changed_nets $stage $report $::env(ECO_ROUTE_ATTEMPTS)]
check_routed [dict keys $targets] wires
check_start_cells $cells "after detailed route"
puts $report "Router violations after the ECO route: $violations"
close $report
append_report $::env(REPORTS_DIR)/$stage.txt report_wire_length -detailed_route -summary

if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_unconverged.odb
  error "the ECO route left $violations violations; see $::env(REPORTS_DIR)/${stage}_drc.rpt"
}
write_db $::env(OUTPUT_DB)
