# The start database's cells in an ECO: held in place by name, and checked after each step

# Wire removal and the changed-net route, shared with the flow's slew stage
source flow/route_procs.tcl

# name -> {master x y orient}, from the table that the netlist edit wrote
proc read_start_cells {path} {
  set cells [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] name master x y orient
    dict set cells $name [list $master $x $y $orient]
  }
  close $channel
  if {![dict size $cells]} {
    error "no start cell in $path"
  }
  return $cells
}

# Every start cell is LOCKED around a legalization; the old status comes back after
proc lock_start_cells {cells} {
  set block [ord::get_db_block]
  set held {}
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "start cell $name is missing"
    }
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  return $held
}

proc release_start_cells {held} {
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# A start cell keeps its place and orientation; its master may change only to
# one of the same footprint (a threshold-voltage swap)
proc check_start_cells {cells step} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  dict for {name entry} $cells {
    lassign $entry master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$step: start cell $name was removed"
    }
    if {[list {*}[$inst getLocation]] ne [list $x $y] || [$inst getOrient] ne $orient} {
      error "$step: start cell $name moved from ($x $y $orient) to ([$inst getLocation] [$inst getOrient])"
    }
    set now [$inst getMaster]
    if {[$now getName] ne $master} {
      set old [$db findMaster $master]
      if {[$old getWidth] != [$now getWidth] || [$old getHeight] != [$now getHeight]} {
        error "$step: start cell $name changed from $master to [$now getName], another footprint"
      }
      incr swapped
    }
  }
  puts "$step: [dict size $cells] start cells in place, $swapped with another threshold voltage"
  return $swapped
}

# Signal nets of the cells that the start lacks
proc new_cell_nets {cells} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Every pin of these nets is connected again, which marks each net for the
# incremental global route

# The incremental global route can leave a net that another session created
# without guides, and the detailed router then leaves it open. Such a net is
# made again under its own name in a second incremental pass, which routes it.
proc global_route_changed_nets {names stage report} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    lappend nets [$block findNet $name]
  }
  mark_for_routing $nets
  global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
  set missing {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
      lappend missing $net
    }
  }
  if {![llength $missing]} {
    return
  }
  puts $report "Nets left without guides by the incremental global route, made again and routed: [llength $missing]"
  global_route -start_incremental
  foreach net $missing {
    set name [$net getName]
    puts $report "  $name"
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  flush $report
  global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion_2.rpt
  check_routed $names guides
}

# Each net must have guides after the global route and wires after the detailed one
proc check_routed {names what} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is missing"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {$what eq "guides" && ![llength [$net getGuides]]} {
      error "net $name has no global-route guide"
    }
    if {$what eq "wires" && [$net getWire] eq "NULL"} {
      error "net $name has no wire after detailed route"
    }
  }
}

# dont_touch through the database, since the flat netlist's escaped names
# miss in get_cells. Every net but the targets is held, and so is each start
# cell that drives a target, so that repair buffers that net and never sizes
# its driver, which would move. Loads stay free: a buffer takes them over.
# The hold records what it sets and the release clears only that, because the
# spare gates and tie cells are dont_touch of their own and must stay so.
set held_nets {}
set held_cells {}
set kept_dont_touch [dict create]

proc hold_for_repair {cells targets} {
  set block [ord::get_db_block]
  set ::held_nets {}
  set ::held_cells {}
  set ::kept_dont_touch [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set ::kept_dont_touch "cell [$inst getName]" 1
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      dict set ::kept_dont_touch "net [$net getName]" 1
    } elseif {![dict exists $targets [$net getName]]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  dict for {name net} $targets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [dict exists $cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::held_cells $inst
      }
    }
  }
}

proc release_cells {} {
  foreach inst $::held_cells {
    $inst setDoNotTouch 0
  }
  set ::held_cells {}
}

# Exactly the dont_touch cells and nets that the hold found must remain
proc release_all {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  set ::held_nets {}
  release_cells
  set block [ord::get_db_block]
  set now [dict create]
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      dict set now "net [$net getName]" 1
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set now "cell [$inst getName]" 1
    }
  }
  foreach object [dict keys $now] {
    if {![dict exists $::kept_dont_touch $object]} {
      error "$object is still dont_touch"
    }
  }
  foreach object [dict keys $::kept_dont_touch] {
    if {![dict exists $now $object]} {
      error "$object lost its dont_touch"
    }
  }
}
