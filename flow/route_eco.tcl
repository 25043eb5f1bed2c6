# Timing repair on the routed, extracted design, as an ECO: threshold-voltage
# swaps and footprint-matched sizing for setup, which leave the wires as they
# are; port registers moved onto leaves nearer their clock's mean arrival;
# then design rules and hold with new buffers. Only new and resized cells
# move. The wires of the changed nets go; every other net keeps its wires,
# and the detailed router routes only the changed nets (its first passes
# leave a net that has wires alone).
#
# The parasitics are the routed design's, extracted in a session of its own
# (flow/eco_extract.tcl): extraction re-encodes the wires of the database it
# reads, and this session keeps them as routed.

read_db $::env(INPUT_DB)
source flow/session.tcl
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source flow/timing_report.tcl
source flow/port_registers.tcl

source flow/repair_sdc.tcl

set block [ord::get_db_block]

# The global router takes the stored guides as its routes and follows every
# change, so that the changed nets get new guides at the end. It must be
# started before any change: its database callbacks are live on a routed design.
global_route -start_incremental

read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
# Repair judges each net by these parasitics until it changes the net
est::set_parasitics_src detailed_routing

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
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/5_3_eco_electrical_before.txt

# Each cell as it stands: master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Port registers: a register whose clock comes more than PORT_SKEW_MOVE ps from
# its clock's mean over the port registers moves to a net of its own branch
lassign [balance_port_registers $::env(PORT_SKEW_MOVE) $::env(PORT_SKEW_REACH)] clock_nets balance
puts $report "Port registers, clock arrival at SS before the ECO:"
puts $report $balance
puts $report ""
flush $report

# Design rules on the extracted parasitics, with margins, then hold, then setup.
# Setup goes last: a net whose driver it swaps is estimated again from its
# stored guides, and repair_design stops on guides that miss a pin (RSZ-0074).
# When it stops so, it runs again on Steiner estimates, and the extracted
# parasitics are read again for the nets that it left.
if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} message]} {
  puts $report "repair_design on the extracted parasitics stopped: $message"
  puts $report "repair_design ran again on Steiner estimates"
  est::set_parasitics_src placement
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  read_spef -corner slow $::env(ECO_SPEF)
  read_spef -corner fast $::env(ECO_SPEF)
  est::set_parasitics_src detailed_routing
}
puts $report [timing_summary "After design-rule repair"]
puts $report ""
flush $report
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Setup with the wires kept: a swap to a lower threshold voltage or a cell of
# the same footprint changes no pin and no place
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) \
  -repair_tns 100 -skip_last_gasp
puts $report [timing_summary "After hold repair and setup repair in place (moves: $::env(ECO_SETUP_MOVES))"]
puts $report ""
flush $report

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
# Repair drops the wires of each net that it edits; the moved clock pins'
# nets and any other changed net lose theirs here
foreach net $clock_nets {
  dict set touched [$net getName] $net
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $report "ECO cells: $new_cells new, $changed_cells resized or moved, $swapped of another master in all;\
  [dict size $touched] nets changed, of which $destroyed still had wires here and lost them; every other net keeps its wires"
puts $report ""
flush $report

global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set violations [drt::detailed_route_num_drvs]
puts $report "Router violations after the ECO route: $violations"

close $report
append_report $::env(REPORTS_DIR)/5_3_eco.txt report_design_area
append_report $::env(REPORTS_DIR)/5_3_eco.txt report_wire_length -detailed_route -summary
set channel [open $::env(REPORTS_DIR)/5_3_eco.txt a]
puts $channel "\n[vt_summary]"
puts $channel "Timing after the ECO: the final stage's extraction (6_final_func.txt)"
close $channel

if {$violations > 0} {
  write_db [file rootname $::env(OUTPUT_DB)]_unconverged.odb
  error "the ECO route left $violations violations; see $::env(REPORTS_DIR)/5_3_eco_drc.rpt"
}
write_db $::env(OUTPUT_DB)
