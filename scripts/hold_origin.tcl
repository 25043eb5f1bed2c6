# Hold slack after the tree at SS and FF behind each hold buffer of the repaired design
#
#   INPUT_DB=build/flow/4_1_cts.odb HOLD_LIST=build/flow/reports/hold_buffers.txt \
#     openroad -no_init -exit scripts/hold_origin.tcl   (make hold-origin)
#
# HOLD_LIST is written by scripts/design_report.py on the repaired or final database.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {INPUT_DB HOLD_LIST} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# The repair stage's own session and constraints
read_db $::env(INPUT_DB)
source flow/session.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
source flow/repair_sdc.tcl
estimate_parasitics -placement
set margin $::env(HOLD_MARGIN)

# Endpoints short of the margin, by corner
set short {}
foreach corner {slow fast} {
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $short $corner $pin] || $slack < [dict get $short $corner $pin]} {
      dict set short $corner $pin $slack
    }
  }
  puts [format "%s: %d endpoints below %s ps of hold slack" $corner [dict size [dict get $short $corner]] $margin]
}

# Worst slack below the margin among a buffer's loads, or "" where none is short.
# A load inside logic takes the worst path through it.
set endpoints {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  dict set endpoints [get_full_name $pin] 1
}

proc worst {corner names} {
  global short endpoints margin
  set result ""
  foreach name $names {
    if {[dict exists $short $corner $name]} {
      set slack [dict get $short $corner $name]
    } elseif {[dict exists $endpoints $name]} {
      continue
    } else {
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        dict set ::missing $name 1
        continue
      }
      set path_ends [find_timing_paths -path_delay min -scenes $corner -through $pin -slack_max $margin]
      if {![llength $path_ends]} {
        continue
      }
      set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    }
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  return $result
}

# Buffers by place, corner and margin
set missing {}
set counts {}
set places {}
set buffers 0
set list [open $::env(HOLD_LIST)]
while {[gets $list line] >= 0} {
  lassign [split $line "\t"] buffer place loads
  set slow [worst slow [split $loads " "]]
  set fast [worst fast [split $loads " "]]
  if {$slow ne "" && $fast ne ""} {
    set corner "SS and FF"
  } elseif {$fast ne ""} {
    set corner "FF only"
  } elseif {$slow ne ""} {
    set corner "SS only"
  } else {
    set corner "neither"
  }
  set lowest [expr {$slow eq "" ? $fast : ($fast eq "" ? $slow : min($slow, $fast))}]
  if {$lowest eq ""} {
    set cause "not short"
  } elseif {$lowest < 0} {
    set cause "below 0"
  } elseif {$lowest < $margin / 2.0} {
    set cause "low half"
  } else {
    set cause "high half"
  }
  foreach key [list $place total] {
    dict incr counts "$key/$corner"
    dict incr counts "$key/$cause"
  }
  dict incr places $place
  incr buffers
}
close $list
if {!$buffers} {
  fail "no hold buffer in $::env(HOLD_LIST)"
}
if {[dict size $missing]} {
  fail "[dict size $missing] loads not found after the tree, such as [lindex [dict keys $missing] 0]"
}

# Report
set half [format %g [expr {$margin / 2.0}]]
set columns {"SS and FF" "FF only" "SS only" "neither" "below 0" "low half" "high half" "not short"}
puts ""
puts "Hold buffers by the corners whose hold slack after the tree was below $margin ps behind them,"
puts "and by the worst of that slack (below 0, 0 to $half ps, $half to $margin ps, or not short)"
puts [format "%-18s %10s %10s %10s %10s %10s %10s %10s %10s" place {*}[lrange $columns 0 3] "below 0" \
  "0-$half" "$half-$margin" "not short"]
set ordered [lsort -stride 2 -index 1 -integer -decreasing $places]
foreach place [concat [dict keys $ordered] total] {
  set row {}
  foreach column $columns {
    lappend row [expr {[dict exists $counts "$place/$column"] ? [dict get $counts "$place/$column"] : 0}]
  }
  puts [format "%-18s %10d %10d %10d %10d %10d %10d %10d %10d" $place {*}$row]
}
