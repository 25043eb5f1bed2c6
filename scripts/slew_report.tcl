# Worst slew of the routed design at one corner, against a share of each pin's limit
#   CORNER=SS INPUT_DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef openroad -exit scripts/slew_report.tcl

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# Inputs
foreach name {CORNER INPUT_DB SPEF SDC_FILE PLATFORM_DIR MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  fail "CORNER is $corner, not SS, TT or FF"
}
set percent [expr {[info exists ::env(SLEW_SHARE_PCT)] ? $::env(SLEW_SHARE_PCT) : 98}]
if {![string is double -strict $percent] || $percent <= 0 || $percent > 100} {
  fail "SLEW_SHARE_PCT is $percent, not a share of the limit"
}
set vts [expr {[info exists ::env(VT_LIST)] ? $::env(VT_LIST) : {LVT RVT SLVT}}]
if {[info exists ::env(SLEW_REPORT)]} {
  set report_path $::env(SLEW_REPORT)
} elseif {[info exists ::env(REPORTS_DIR)]} {
  set report_path $::env(REPORTS_DIR)/6_final_slew_$corner.txt
} else {
  fail "neither SLEW_REPORT nor REPORTS_DIR is set"
}

# Cell libraries at this corner, as the kit packs them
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

# Every pin with a limit, worst share first. The check lists each pin as
# "pin limit slew slack (MET|VIOLATED)"; any other line stops the report.
with_output_to_variable text { report_check_types -max_slew -max_count 1000000 }
set text [string trim $text]
if {$text eq ""} {
  fail "the slew check printed nothing"
}
set rows {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack]} {
    fail "unparsed line of the slew check: $line"
  }
  lappend rows [list [expr {100.0 * $slew / $limit}] $pin $limit $slew]
}
if {![llength $rows]} {
  fail "the slew check listed no pin"
}
set rows [lsort -real -decreasing -index 0 $rows]

set over 0
foreach row $rows {
  if {[lindex $row 0] > $percent} {
    incr over
  }
}
set report [open $report_path w]
puts $report "Slew at $corner, parasitics from [file tail $::env(SPEF)], against $percent% of each pin's limit"
puts $report ""
puts $report [format "%-60s %8s %8s %7s" Pin Limit Slew Share]
foreach row [lrange $rows 0 9] {
  lassign $row share pin limit slew
  puts $report [format "%-60s %8.1f %8.1f %6.1f%%" $pin $limit $slew $share]
}
puts $report ""
lassign [lindex $rows 0] share pin limit slew
set result [expr {$over ? "FAIL" : "PASS"}]
set summary [format "%s  worst slew at %s %.1f ps, %.1f%% of its %.1f ps limit (%s); %d of %d pins over %s%%" \
  $result $corner $slew $share $limit $pin $over [llength $rows] $percent]
puts $report $summary
close $report
puts $summary
exit [expr {$over ? 1 : 0}]
