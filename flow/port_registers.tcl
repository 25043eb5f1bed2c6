# Port registers and their clock arrival: the registers that an input port
# reaches or that reach an output port. Clocks, the scan enable and the
# asynchronous reset are left out; the scan ports count, since their paths are
# timed in every mode.

# Registers are flops and latches by cell name; SRAMs and clock gates are not.
proc port_register_pins {} {
  set skip [concat [get_ports -quiet {core_clk fab_clk}] [get_ports -quiet $::env(SCAN_ENABLE)] \
    [get_ports -quiet $::env(ASYNC_INPUTS)]]
  set skip_names [lmap port $skip {get_full_name $port}]
  set insts [dict create]
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skip_names} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      # Ports among the start and end points are no registers
      if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property $inst ref_name]]} {
        dict set insts [get_full_name $inst] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      # Ports among the start and end points are no registers
      if {[catch {get_cells -of_objects $pin} inst] || $inst eq ""} {
        continue
      }
      if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property $inst ref_name]]} {
        dict set insts [get_full_name $inst] 1
      }
    }
  }
  set pins {}
  foreach name [dict keys $insts] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock arrival (ps) at a clock pin, the mean of early and late, as sign-off
# measures it; over several scenes, the latest of each
proc clock_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string match -nocase *inf* $late] || [string match -nocase *inf* $early]} {
    return $late
  }
  return [expr {($late + $early) / 2.0}]
}

# The clock that reaches a clock pin, by name
proc pin_clock {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_full_name [lindex $clocks 0]]
}

# The net at the root of a clock pin's branch: up through buffers and
# inverters to the first cell that is neither (a clock gate) or to the port
proc clock_branch_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# The nets of a clock branch below its root, through buffers only, so that
# every net has the root's polarity
proc clock_branch_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# Moves port registers whose clock arrives far from the mean of their clock's
# port registers onto a net of the same branch (same clock gate, same
# polarity) that is clocked nearer that mean, within reach. Returns the nets
# changed and a report.
proc balance_port_registers {limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Every register clock pin: its leaf net and arrival
  set leaves [dict create]
  set registers [get_cells -filter "ref_name=~SDF* || ref_name=~DFF* || ref_name=~DHL* || ref_name=~DLL*"]
  foreach pin [get_pins -of_objects $registers -filter "name==CLK"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set arrival [clock_arrival $pin]
    if {$net eq "NULL" || [string match -nocase *inf* $arrival]} {
      continue
    }
    dict lappend leaves [$net getName] $arrival
  }
  set leaf_mean [dict create]
  dict for {name arrivals} $leaves {
    dict set leaf_mean $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set by_clock [dict create]
  foreach pin [port_register_pins] {
    dict lappend by_clock [pin_clock $pin] $pin
  }
  set changed {}
  set lines {}
  dict for {clock pins} $by_clock {
    set arrivals [lmap pin $pins {clock_arrival $pin}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend lines [format "%s: %d port registers, mean clock arrival %.1f ps, from %.1f to %.1f ps" $clock \
      [llength $pins] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    foreach pin $pins arrival $arrivals {
      if {abs($arrival - $mean) <= $limit} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set old [$iterm getNet]
      set root [clock_branch_root $old]
      lassign [$inst getLocation] x y
      set best ""
      set best_error [expr {abs($arrival - $mean)}]
      foreach net [clock_branch_nets $root] {
        set name [$net getName]
        if {$name eq [$old getName]} {
          continue
        }
        if {[dict exists $leaf_mean $name]} {
          set net_arrival [dict get $leaf_mean $name]
        } else {
          # A net inside the branch: its driver's output arrival
          set driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction==output"]
          if {[llength $driver] != 1} {
            continue
          }
          set net_arrival [clock_arrival $driver]
          if {[string match -nocase *inf* $net_arrival]} {
            continue
          }
        }
        set error [expr {abs($net_arrival - $mean)}]
        if {$error >= $best_error - 10.0} {
          continue
        }
        # Reach: the nearest pin already on that net
        set near 1e30
        foreach other [$net getITerms] {
          lassign [[$other getInst] getLocation] ox oy
          set near [expr {min($near, (abs($ox - $x) + abs($oy - $y)) / double($dbu))}]
        }
        if {$near <= $reach} {
          set best $net
          set best_error $error
          set best_arrival $net_arrival
        }
      }
      if {$best eq ""} {
        lappend lines [format "  %s at %.1f ps: no net of its branch within %.0f um clocked nearer the mean" [get_full_name $pin] $arrival $reach]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend changed $old $best
      lappend lines [format "  %s at %.1f ps: moved from %s to %s (clocked at %.1f ps)" [get_full_name $pin] \
        $arrival [$old getName] [$best getName] $best_arrival]
    }
  }
  return [list $changed [join $lines "\n"]]
}
