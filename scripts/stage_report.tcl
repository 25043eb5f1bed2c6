# Worst register-to-register path of each pipeline stage in the lanes, sorter and merge, against a floor
#   make stage_report, or sourced by the flow's placed timing report
#   INPUT_DB=build/flow/6_final.odb SPEF=build/flow/6_final.spef openroad -exit scripts/stage_report.tcl

set standalone [expr {[info commands read_sdc] ne "" && [ord::get_db_block] eq "NULL"}]
if {$standalone} {
  source flow/open.tcl
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    # Routed: extracted parasitics, and the SDC propagates the clocks once the tree is built
    read_spef $::env(SPEF)
    source scripts/parasitic_check.tcl
    if {[catch {bare_loaded_drivers} counts]} {
      puts "FAIL  $counts"
      exit 1
    }
    lassign $counts unannotated bare
    set nets [llength [get_nets *]]
    if {$bare > 0.01 * $nets} {
      puts "FAIL  [file tail $::env(SPEF)] leaves $bare loaded drivers of $nets nets without parasitics"
      exit 1
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    foreach clock [all_clocks] {
      if {![get_property $clock is_propagated]} {
        puts "FAIL  clock [get_name $clock] is not propagated"
        exit 1
      }
    }
    set parasitics "parasitics from [file tail $::env(SPEF)] ($unannotated drivers without, $bare of them loaded,\
      $nets nets), propagated clocks"
  } else {
    read_sdc $::env(SDC_FILE)
    estimate_parasitics -placement
    set parasitics "placement parasitics, ideal clocks"
  }
}
source flow/paths.tcl

set units $::env(FANOUT_UNITS)
set shown $::env(STAGE_SHOWN)
set aside $::env(STAGE_ASIDE)
set period [get_property [get_clocks $::env(STAGE_CLOCK)] period]
set floor [expr {$period * $::env(STAGE_FLOOR_PCT) / 100.0}]

# Unit instances, innermost first
set hierarchy {}
set file [open $::env(REPORTS_DIR)/hierarchy.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] path module
  lappend hierarchy [list $path $module]
}
close $file
set hierarchy [lsort -decreasing -command {apply {{a b} {
  expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $hierarchy]

proc unit_of {name} {
  foreach entry $::hierarchy {
    lassign $entry path module
    if {[string first "$path." $name] == 0 && ($module in $::units || $module in $::shown)} {
      return $module
    }
  }
  return ""
}

# Stage name: the register's own name up to its stage number, else its first word
proc stage_of {name} {
  regsub {\$.*$} $name "" leaf
  regsub {_clone[0-9]+$} $leaf "" leaf
  regsub -all {\[[^]]*\]} $leaf "" leaf
  set leaf [lindex [split $leaf .] end]
  if {[regexp {^((?:[a-z0-9]+_)?stage[0-9]+)_} $leaf -> stage]} {
    return $stage
  }
  return [lindex [split $leaf _] 0]
}

# Data arrival and launch clock pin of a path. Path delays count from the launch flop's
# clock pin, so that a propagated clock's latency stays out.
proc launch_of {path_end} {
  set path [$path_end path]
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  if {$start < 1} {
    error "no clock pin before [get_full_name [[$path start_path] pin]]"
  }
  return [list [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end source_clk_latency]] \
    [lindex $pins [expr {$start - 1}]]]
}

# Latest rise of the propagated clock at a clock pin. The timer also keeps network delays
# for an ideal clock, which paths do not use, so this applies to propagated clocks only.
proc clock_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $::env(STAGE_CLOCK)} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no $::env(STAGE_CLOCK) arrival at [get_full_name $pin]"
  }
  return $arrival
}

set stages [dict create]
foreach register [all_registers -edge_triggered] {
  set name [string map {\\ {}} [get_full_name $register]]
  set unit [unit_of $name]
  if {$unit eq ""} {
    continue
  }
  dict lappend stages "$unit [stage_of $name]" [get_pins -of_objects $register -filter "name==D"]
}

set lines {}
if {[info exists parasitics]} {
  lappend lines "Stage report of [file tail $::env(INPUT_DB)] at SS, $parasitics"
}
lappend lines "Stage floor: $::env(STAGE_FLOOR_PCT)% of [get_name [get_clocks $::env(STAGE_CLOCK)]]'s\
  [format %.0f $period] ps = [format %.0f $floor] ps of path delay, register to register"
lappend lines [format "%-16s %-14s %6s %8s %8s %5s %6s  %s" unit stage result delay slack cells fanout "worst path"]
# Flops only: the SRAMs count as registers to the timer
set pass 1
set starts {}
foreach register [all_registers -edge_triggered] {
  if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    lappend starts $register
  }
}

# With propagated clocks the worst slack need not be the longest path, so the longest of
# a stage's ten worst endpoints counts. Clock arrivals come last: any query of the timer
# frees the path ends.
set propagated [get_property [get_clocks $::env(STAGE_CLOCK)] is_propagated]
set judged {}
set printed {}
foreach key [lsort [dict keys $stages]] {
  if {[lindex $key 0] in $shown} {
    lappend printed $key
  } else {
    lappend judged $key
  }
}
foreach key [concat $judged $printed] {
  lassign $key unit stage
  if {$key eq [lindex $printed 0]} {
    lappend lines "Printed, not judged ([join $shown {, }], outside the lanes, sorter and merge):"
  }
  set paths [find_timing_paths -path_delay max -from $starts -to [dict get $stages $key] \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend lines [format "%-16s %-14s %6s %8s %8s %5s %6s  %s" $unit $stage aside - - - - \
      "no register-to-register path (ports or SRAM only)"]
    continue
  }
  set candidates [lmap path_end $paths {concat [launch_of $path_end] [list [path_summary $path_end]]}]
  set delay -1
  foreach candidate $candidates {
    lassign $candidate arrival latency clock_pin summary
    if {$propagated} {
      set latency [clock_arrival $clock_pin]
    }
    if {$arrival - $latency > $delay} {
      set delay [expr {$arrival - $latency}]
      lassign $summary slack summary_delay start end cells fanout
    }
  }
  if {$unit in $shown} {
    set result shown
  } elseif {$stage in $aside} {
    set result aside
  } elseif {$delay >= $floor} {
    set result PASS
  } else {
    set result FAIL
    set pass 0
  }
  lappend lines [format "%-16s %-14s %6s %8.1f %8.1f %5d %6d  %s -> %s" \
    $unit $stage $result $delay $slack $cells $fanout $start $end]
}
if {![llength $judged]} {
  lappend lines "No registers found in [join $units {, }]"
  set pass 0
}
lappend lines "Aside: [join $aside {, }] (SRAM capture), and paths from or to ports, which are not register to register"
lappend lines "Overall: [expr {$pass ? "PASS" : "FAIL"}]"

if {[info exists ::env(STAGE_REPORT)]} {
  set file [open $::env(STAGE_REPORT) w]
} else {
  set file [open $::env(REPORTS_DIR)/stage_report.txt w]
}
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

if {$standalone} {
  exit [expr {$pass ? 0 : 1}]
}
