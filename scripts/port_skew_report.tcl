# Clock arrival at the port registers of each clock, at one corner, against a share of the period
#   CORNER=TT INPUT_DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef openroad -exit scripts/port_skew_report.tcl

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# Inputs
foreach name {CORNER INPUT_DB SPEF SDC_FILE PLATFORM_DIR MACRO_LIBS SCAN_ENABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  fail "CORNER is $corner, not SS, TT or FF"
}
set percent [expr {[info exists ::env(PORT_SKEW_PCT)] ? $::env(PORT_SKEW_PCT) : 5}]
if {![string is double -strict $percent] || $percent <= 0} {
  fail "PORT_SKEW_PCT is $percent, not a positive number"
}
set vts [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : {LVT RVT SLVT}}]
if {[info exists ::env(PORT_SKEW_REPORT)]} {
  set report_path $::env(PORT_SKEW_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set report_path $::env(REPORTS_DIR)/6_final_port_skew_$corner.txt
} else {
  fail "neither PORT_SKEW_REPORT nor REPORTS_DIR is set"
}

# The cell libraries of flow.mk's cell_libs at this corner. OpenSTA reads the
# kit's packed files as they are, so no corner needs an unpacked copy.
set libraries {}
foreach vt $vts {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set path $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib
    if {![file isfile $path] && [file isfile $path.gz]} {
      set path $path.gz
    }
    lappend libraries $path
  }
}

# The SRAMs have one view for every corner
set libraries [concat $libraries $::env(MACRO_LIBS)]
foreach path [concat $libraries [list $::env(INPUT_DB) $::env(SPEF) $::env(SDC_FILE)]] {
  if {![file isfile $path]} {
    fail "no file $path"
  }
}

# Session
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach path $libraries {
  read_liberty $path
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# A SPEF of another netlist leaves most loaded drivers bare
source scripts/parasitic_check.tcl
if {[catch {bare_loaded_drivers} counts]} {
  fail $counts
}
lassign $counts unannotated bare
set nets [llength [get_nets *]]
if {$bare > 0.01 * $nets} {
  fail "[file tail $::env(SPEF)] leaves $bare loaded drivers of $nets nets without parasitics"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/port_registers.tcl
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# Port registers by clock
set by_clock [dict create]
foreach clock [all_clocks] {
  dict set by_clock [get_name $clock] {}
}
set unclocked {}
foreach pin [port_register_pins] {
  set clock [pin_clock $pin]
  set arrival [clock_arrival $pin]
  if {$clock eq "" || ![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend by_clock $clock [list $arrival [get_full_name [get_cells -of_objects $pin]]]
}

# Every register of each clock: the port budgets count from their mean arrival
# (the SDC's at_mean_arrival), and so does this measure
set all_by_clock [dict create]
foreach inst [get_cells -hierarchical *] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property $inst ref_name]]} {
    continue
  }
  set pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$pin eq ""} {
    continue
  }
  set clock [pin_clock $pin]
  set arrival [clock_arrival $pin]
  if {$clock ne "" && [string is double -strict $arrival] && ![string match -nocase *inf* $arrival]} {
    dict lappend all_by_clock $clock $arrival
  }
}

# Report
set pass 1
set lines {}
set over_limit {}
lappend lines "Port register clock arrival at $corner: [file tail $::env(INPUT_DB)] with [file tail $::env(SPEF)]\
  ($unannotated of $nets drivers without parasitics), [file tail $::env(SDC_FILE)], propagated clocks"
lappend lines "Rising clock edge, mean of early and late arrival with the SDC derates; limit ${percent}% of each clock's\
  period from the mean arrival at all of its registers, which the port budgets count from (ps)"
lappend lines ""
lappend lines [format "%-10s %7s %9s %7s %7s %7s %9s %6s %5s %6s  %s" \
  clock period registers mean min max deviation limit over result "farthest register"]
dict for {clock registers} $by_clock {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {$period * $percent / 100.0}]
  if {![llength $registers]} {
    lappend lines [format "%-10s %7.1f %9d %7s %7s %7s %9s %6.1f %5s %6s  %s" \
      $clock $period 0 - - - - $limit - FAIL "no port register"]
    set pass 0
    continue
  }
  set all_arrivals [dict get $all_by_clock $clock]
  set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set arrivals [lmap register $registers {lindex $register 0}]
  set ranked [lsort -real -decreasing -index 0 [lmap register $registers {
    lassign $register arrival name
    list [expr {abs($arrival - $mean)}] $arrival [string map {\\ {}} $name]
  }]]
  lassign [lindex $ranked 0] deviation arrival name
  set farthest "$name at [format %.1f $arrival]"
  set over 0
  foreach entry $ranked {
    lassign $entry distance arrival name
    if {$distance <= $limit} {
      break
    }
    incr over
    if {$over <= 10} {
      lappend over_limit [format "  %-9s %s at %.1f ps, %+.1f ps from the mean" $clock $name $arrival \
        [expr {$arrival - $mean}]]
    }
  }
  if {$over > 10} {
    lappend over_limit "  $clock: [expr {$over - 10}] more"
  }
  set result [expr {$over ? "FAIL" : "PASS"}]
  if {$over} {
    set pass 0
  }
  lappend lines [format "%-10s %7.1f %9d %7.1f %7.1f %7.1f %9.1f %6.1f %5d %6s  %s" $clock $period \
    [llength $registers] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    $deviation $limit $over $result $farthest]
}
if {[llength $over_limit]} {
  lappend lines "" "Over the limit, farthest first:" {*}$over_limit
}
if {[llength $unclocked]} {
  lappend lines "" "Port registers with no clock arrival: [llength $unclocked], first [lindex $unclocked 0]"
  set pass 0
}
lappend lines "" "Overall: [expr {$pass ? "PASS" : "FAIL"}]"

set file [open $report_path w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {$pass ? 0 : 1}]
