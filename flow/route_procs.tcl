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

proc mark_for_routing {nets} {
  foreach net $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# A pin outside every M1 and M2 guide of its net (a cell that legalization
# moved after the global route) gets guides on M1 to M3 out to the nearest one.
# Returns 1 if it added guides.
proc cover_pin {net iterm} {
  set pin [$iterm getBBox]
  set nearest ""
  set best ""
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 2} {
      continue
    }
    set box [$guide getBox]
    set dx [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
    if {$dx + $dy == 0} {
      return 0
    }
    if {$best eq "" || $dx + $dy < $best} {
      set best [expr {$dx + $dy}]
      set nearest $box
    }
  }
  if {$nearest eq ""} {
    error "net [$net getName] has no guide on M1 or M2"
  }
  set rect [odb::new_Rect [expr {min([$pin xMin], [$nearest xMin])}] [expr {min([$pin yMin], [$nearest yMin])}] \
    [expr {max([$pin xMax], [$nearest xMax])}] [expr {max([$pin yMax], [$nearest yMax])}]]
  foreach level {1 2 3} {
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  return 1
}
