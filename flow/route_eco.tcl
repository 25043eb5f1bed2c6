# Timing ECO on the routed, extracted design: threshold-voltage swaps, which
# keep every pin and every wire in place. This session chooses the swaps and
# writes them as a list; flow/scripts/apply_swaps.py makes them on the routed
# database, since a swap in a session with the global router loaded drops the
# wires of the cell's nets (99 nets came out open that way).
#
# Changes that need new wires (hold and slew buffers, port registers moved to
# other clock nets) are not made here. Routed among the kept wires, such a
# change stopped the detailed router twice with a pin left without access
# (DRT-1231) on nets beside the change, and routing the whole design again took
# 2 h 35 min (runs/closure.rst).
#
# The parasitics are the routed design's, extracted in a session of its own
# (flow/eco_extract.tcl), since extraction re-encodes the wires it reads.

read_db $::env(INPUT_DB)
source flow/session.tcl
source flow/timing_report.tcl
source flow/repair_sdc.tcl

# The global router's database callbacks are live on a routed design, and a
# swap crashes them unless the incremental mode is on
global_route -start_incremental

read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
est::set_parasitics_src detailed_routing

set report [open $::env(REPORTS_DIR)/5_3_eco.txt w]
puts $report [timing_summary "Routed, extracted parasitics, scan_en free, before the ECO"]
puts $report ""
puts $report [vt_summary]
puts $report ""
flush $report
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/5_3_eco_electrical_before.txt

# Cell pins, by master, before the swaps
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap \
  -repair_tns 100 -skip_last_gasp

# Every cell keeps its place and its layout
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the ECO added $name, which has no wires"
  }
  lassign [dict get $before $name] old_master x y
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    error "the ECO moved $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne $old_master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    regsub {_ASAP7_75t_(L|R|SL)$} $old_master {} old_base
    if {$base ne $old_base} {
      error "the ECO changed $name from $old_master to $master, not a threshold-voltage swap"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the ECO removed cells"
}

puts $report [timing_summary "After the ECO: $swapped cells swapped in place, extracted parasitics, scan_en free"]
puts $report ""
puts $report [vt_summary]
close $report
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_3_eco_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_3_eco_paths.txt

set channel [open $::env(SWAP_LIST) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $channel "[$inst getName] $master"
  }
}
close $channel
