# Report procedures shared by the stages from repair to the final database

# Worst slack, total negative slack and failing endpoints by corner, check and clock (ps)
proc timing_summary {title} {
  set lines [list $title [format "%-6s %-6s %-10s %9s %11s %8s" corner check clock wns tns failing]]
  foreach corner {slow fast} {
    foreach check {max min} {
      foreach clock {core_clk fab_clk} {
        # Each search frees the path ends of the one before
        set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $check -scenes $corner \
          -path_group $clock] 0] slack]]
        set failing [find_timing_paths -path_delay $check -scenes $corner -path_group $clock \
          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path_end $failing {
          set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
        }
        lappend lines [format "%-6s %-6s %-10s %9.1f %11.1f %8d" $corner \
          [expr {$check eq "max" ? "setup" : "hold"}] $clock $worst $tns [llength $failing]]
      }
    }
  }
  return [join $lines "\n"]
}

# Cells by threshold voltage; taps, fill and macros aside
proc vt_summary {} {
  set flavours [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
      incr total
    }
  }
  return [format "Cells %d: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" $total \
    {*}[concat {*}[lmap flavour {L R SL} {list [dict get $flavours $flavour] \
      [expr {100.0 * [dict get $flavours $flavour] / $total}]}]]]
}

# Appends what a command prints to a report. OpenROAD's own report commands,
# such as report_design_area and report_wire_length, ignore '>>'.
proc append_report {path args} {
  sta::redirect_file_append_begin $path
  set status [catch {uplevel 1 $args} result options]
  sta::redirect_file_end
  return -options $options $result
}

# Timing summary and cell flavours written to a stage report (access w or a),
# and the design-rule violators to a file beside it
proc stage_summary {path access title violators} {
  set report [open $path $access]
  puts $report [timing_summary $title]
  puts $report ""
  puts $report [vt_summary]
  puts $report ""
  close $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators
}
