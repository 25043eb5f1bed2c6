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
set changed_insts {}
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
  lappend changed_insts $inst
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
# Signal nets of the cells within a distance (um) of a changed cell. A new
# neighbour can take the access point that an old wire uses, and the router
# then stops on that pin (DRT-1231), so those nets are routed again too.
proc neighbour_nets {insts distance} {
  set block [ord::get_db_block]
  set reach [expr {int($distance * [$block getDbUnitsPerMicron])}]
  set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
      dict lappend grid [list $column [expr {[$box yMin] / $bucket}]] $inst
    }
  }
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
      for {set row [expr {$y0 / $bucket - 1}]} {$row <= $y1 / $bucket} {incr row} {
        if {![dict exists $grid [list $column $row]]} {
          continue
        }
        foreach other [dict get $grid [list $column $row]] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set destroyed [destroy_wires $touched]
set neighbour_distance 1.0
set neighbours [neighbour_nets $changed_insts $neighbour_distance]
set destroyed_neighbours [destroy_wires $neighbours]
puts $report "ECO cells: $new_cells new, $changed_cells resized or moved, $swapped of another master in all;\
  [dict size $touched] nets changed, of which $destroyed still had wires here and lost them;\
  $destroyed_neighbours more nets of cells within $neighbour_distance um of a changed cell lost theirs;\
  every other net keeps its wires"
puts $report ""
flush $report

global_route -end_incremental -resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt
# A pin left without access (DRT-1231) stops the router: the neighbourhood
# widens and the route runs again
set distance $neighbour_distance
set attempt 1
while {[catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt} message]} {
  if {![string match *DRT-1231* $message] || $attempt >= 3} {
    error $message
  }
  set distance [expr {$distance * 3}]
  set more [destroy_wires [neighbour_nets $changed_insts $distance]]
  puts $report "Route attempt $attempt stopped on a pin without access (DRT-1231);\
    $more more nets within $distance um lost their wires"
  flush $report
  incr attempt
}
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
