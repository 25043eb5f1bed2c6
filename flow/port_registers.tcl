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
