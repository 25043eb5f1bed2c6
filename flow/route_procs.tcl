# Detailed route of changed nets among kept wires, shared by the slew stage
# (flow/route_slew.tcl) and the ECO scripts (eco/)

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# A pin left without an access point (DRT-1231) stops the router, on a net
# beside the change: that net loses its wires too and the route runs again.
# The error itself says only DRT-1231, so the pin comes from the router's log
# lines, which the tee keeps; they give it with the database's own escapes.
proc route_changed_nets {stage report attempts} {
  set block [ord::get_db_block]
  set attempt 1
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1 \
      -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= $attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "$stage route attempt $attempt: $message"
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "$stage route attempt $attempt stopped on $pin, which has no net here: $message"
    }
    set net [$iterm getNet]
    destroy_wires [list $net]
    puts $report "Route attempt $attempt stopped on a pin without access (DRT-1231) at $pin;\
      [$net getName] lost its wires and the route runs again"
    flush $report
    incr attempt
  }
  return [drt::detailed_route_num_drvs]
}

# Nets named in a detailed-route violation report
proc violation_nets {path} {
  set names [dict create]
  set file [open $path]
  foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
    if {![string match net:* $name]} {
      dict set names $name 1
    }
  }
  close $file
  return [dict keys $names]
}

proc mark_for_routing {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# The router can leave shorts between a changed net and a kept wire that its
# guides hold it to. Every net of the violations then loses its wires, the
# incremental global route gives them new guides, and the route runs again.
proc route_until_clean {stage report attempts} {
  set block [ord::get_db_block]
  set violations [route_changed_nets $stage $report $attempts]
  for {set round 1} {$violations > 0 && $round < $attempts} {incr round} {
    set nets {}
    foreach name [violation_nets $::env(REPORTS_DIR)/${stage}_drc.rpt] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      break
    }
    file copy -force $::env(REPORTS_DIR)/${stage}_drc.rpt $::env(REPORTS_DIR)/${stage}_drc_$round.rpt
    puts $report "Route left $violations violations on [llength $nets] nets; they lose their wires and are\
      routed again from new guides (round $round)"
    flush $report
    global_route -start_incremental
    destroy_wires $nets
    mark_for_routing $nets
    global_route -end_incremental -resistance_aware \
      -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion_$round.rpt
    set violations [route_changed_nets $stage $report $attempts]
  }
  return $violations
}
