# Timing repair on the routed, extracted design, as an ECO: threshold-voltage
# swaps and footprint-matched sizing for setup, which leave the wires as they
# are, then design rules and hold with new buffers. Only new and resized cells
# move; the changed nets get new guides, and the design is routed again.

read_db $::env(INPUT_DB)
source flow/session.tcl
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/timing_report.tcl

source flow/repair_sdc.tcl

set block [ord::get_db_block]
set spef [file rootname $::env(OUTPUT_DB)]_before.spef

# The global router takes the stored guides as its routes and follows every
# change, so that the changed nets are routed again at the end. It must be
# started before any change: its database callbacks are live on a routed design.
global_route -start_incremental

# Extracted parasitics of the routed design for every net; extraction makes
# the detailed routes the source of the repair's estimates
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set report [open $::env(REPORTS_DIR)/5_3_eco.txt w]
puts $report [timing_summary "Routed, extracted parasitics, scan_en free, before the ECO"]
puts $report ""
puts $report [vt_summary]
puts $report ""
flush $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_3_eco_paths_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_3_eco_paths_before.txt

# Each cell as it stands: master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Setup with the wires kept: a swap to a lower threshold voltage or a cell of
# the same footprint changes no pin and no place
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
  -repair_tns 100 -skip_last_gasp
puts $report [timing_summary "After setup repair in place (moves: $::env(ECO_SETUP_MOVES))"]
puts $report ""
flush $report

# Design rules and hold by buffers. Their own estimates are placement ones:
# from the routes, repair_design stops on nets whose stored guides miss a pin
# (RSZ-0074). It therefore judges the routed nets by their Steiner trees, and
# misses those that the router made longer. Each repair may set the source
# back, so it is set before each.
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/5_3_eco_electrical_before.txt
est::set_parasitics_src placement
repair_design
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize the new and resized cells only: the rest is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    set width [[$inst getMaster] getWidth]
    set old_master [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    if {$width == [$old_master getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires go on every signal net of a cell that is new, moved or of another
# footprint; a swap between threshold voltages keeps its pins
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master x y
    lassign [$inst getLocation] nx ny
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    if {$base eq $old_base && $x == $nx && $y == $ny} {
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
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
# The detailed router does not keep the old wires of untouched nets: with them
# in place it routed every net again over them and its first pass ended with
# 2,597,064 violations. Every signal wire therefore goes, and the whole design
# is routed again on the guides, the changed nets' new ones among them.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $report "ECO cells: $new_cells new, $changed_cells resized or moved, $swapped of another master in all;\
  [dict size $touched] nets changed; wires of $destroyed nets removed for the detailed route"
puts $report ""
flush $report

global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set violations [drt::detailed_route_num_drvs]
puts $report "Router violations after the ECO route: $violations"

# Timing on the patched design, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(OUTPUT_DB)]_after.spef
read_spef -corner slow [file rootname $::env(OUTPUT_DB)]_after.spef
read_spef -corner fast [file rootname $::env(OUTPUT_DB)]_after.spef
puts $report ""
puts $report [timing_summary "After the ECO, extracted parasitics, scan_en free"]
puts $report ""
puts $report [vt_summary]
close $report
append_report $::env(REPORTS_DIR)/5_3_eco.txt report_design_area
append_report $::env(REPORTS_DIR)/5_3_eco.txt report_wire_length -detailed_route -summary
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_3_eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_3_eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_3_eco_electrical.txt

if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_unconverged.odb
  error "the ECO route left $violations violations; see $::env(REPORTS_DIR)/5_3_eco_drc.rpt"
}
write_db $::env(OUTPUT_DB)
