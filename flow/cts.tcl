# Clock trees: core_clk through the clock gates, fab_clk to the two bus columns

# Session at SS only: with a second corner loaded, the tree builder finds no
# master for its dummy loads (CTS-0118)
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}

# Trees, dummy loads and delay buffers are LVT
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]

# Wire parasitics; the platform's clock estimate of 51 ohm/um is for the lower
# layers, and our trees route on M4 and above
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

read_sdc $::env(SDC_FILE)

# SRAM clock pins leave core_clk while the tree is built. The builder would put
# them on a macro tree of their own, clocked well apart from their registers.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    lappend macro_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# No non-default rules: double-spaced clock nets, which the delay buffers below
# would inherit, made the global router detour the tree around the congested
# sorter and lane channels. No dummy loads: they only even out the loads of
# the branches, which the balancing below evens out anyway.
repair_clock_inverters
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) -apply_ndr none -dont_use_dummy_load

proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# The builder's own latency balancing delays the small gates and the free
# registers with BUFx8 chains of up to seven stages, which put them 40 to 80 ps
# past the large gated trees that they wait for. We take the chains out, and
# the balancing below delays each gate by what it lacks.
set builder_delays 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_buffer $inst
    incr builder_delays
  }
}

# Clock gates drive their trees directly. The builder puts a BUFx8 behind each
# gate, one more stage on every gated tree, and the gate takes its place as an
# ICGx4 (CTS_GATE_CELL). Synthesis may not use that size, but the tree may.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gate_roots 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      remove_buffer [[lindex $loads 0] getInst]
      incr gate_roots
    }
    $inst swapMaster $gate_master
  }
}

# Root buffers at the clock ports. The SDC drives each port through a BUFx2,
# which on its own drove the 60 to 120 um of wire to the first tree buffer.
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
foreach clock_net {core_clk fab_clk} {
  set net [$block findNet $clock_net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $loads \
    -buffer_name clkbuf_port_$clock_net -net_name clkbuf_port_${clock_net}_net
  set root [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
  set port_box [[lindex [[$block findBTerm $clock_net] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $root setLocation [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$root_master getWidth])}] \
    [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  $root setPlacementStatus PLACED
}

# Nets of the tree that drive no flop
proc upper_nets {net} {
  set nets {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
      set leaf 1
    } elseif {[string match BUF* $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[upper_nets [$output getNet]]
        }
      }
    }
  }
  if {!$leaf} {
    lappend nets [$net getName]
  }
  return $nets
}

set upper {}
foreach clock_net {core_clk fab_clk} {
  foreach name [upper_nets [$block findNet $clock_net]] {
    dict set upper $name 1
  }
}

# The small gated trees leave leaf wires of up to 100 um, whose resistance gives
# 120 ps of slew at SS; we buffer them before balancing
repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)

# The repair takes no list of nets. Its buffers on the upper nets come out
# again, since they added up to five weak stages to some branches and none to
# others, and a second pass buffers only the upper wires that are longer
# still.
set upper_repairs 0
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[regexp {^(wire|max_length)[0-9]+$} [$inst getName]]
        && [dict exists $upper [[[$inst findITerm A] getNet] getName]]} {
      remove_buffer $inst
      incr upper_repairs
      set removed 1
    }
  }
}
repair_clock_nets -max_wire_length $::env(CTS_UPPER_WIRE_LENGTH)

# Walk of a tree through its buffers: leaf nets (those that drive flops) and
# clock gates
proc walk_tree {net} {
  set leaves {}
  set gates {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [walk_tree [$output getNet]] below_leaves below_gates
          lappend leaves {*}$below_leaves
          lappend gates {*}$below_gates
        }
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return [list $leaves $gates]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Each SRAM gets a buffer of its own two levels above the nearest leaf buffer.
# The pin's 25 fF would slow a leaf net that it joined directly, and from the
# parent net its long wire made it arrive 50 ps after the flops; balancing
# delays it from there.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_report {}
foreach entry $macro_pins {
  lassign $entry pin net
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [lindex [walk_tree $net] 0] {
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$leaf_driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$net getName] for [$inst getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]
  set parent_driver [driver $parent]
  if {$parent_driver ne "NULL" && [string match BUF* [[[$parent_driver getInst] getMaster] getName]]} {
    set parent [[[$parent_driver getInst] findITerm A] getNet]
  }
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation [expr {max($x - [$buffer_master getWidth], [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
  lappend macro_report [format "  %-36s on %s, nearest leaf %.1f um away" [$inst getName] \
    [$parent getName] [expr {$best_distance / 1000.0}]]
}
global_connect
detailed_placement

# Balance. With the builder's chains out, the small gated trees and the free
# registers arrive 60 to 150 ps before the large gated trees, so we delay early
# sinks with buffer chains: first at each clock gate or SRAM buffer, by what
# brings its latest leaf to the target, then at each leaf buffer. The target is
# a high quantile of the leaf latencies (SS, mean of early and late).
proc latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
  }
  return [expr {$sum / 2.0 / [llength $pins]}]
}

proc leaf_tap {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([regexp {^(SDF|DFF)} [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK"))} {
      lappend sinks [sta_pin $iterm]
    }
  }
  return [list [[[driver $net] getInst] findITerm A] $sinks]
}

# Nets from a tap up to the clock's root, through buffers and clock gates
proc upstream_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} {
      break
    }
    set net [[$inst findITerm $input] getNet]
  }
  return $nets
}

set delay_count 0
# A delay of count steps (CTS_DELAY_STEP each) is a chain of the kit's delay
# cells, each worth CTS_LONG_DELAY_STEPS steps, and BUFx2 for the rest. At SS a
# delay cell gives 2.0 to 2.3 times a BUFx2's delay for 40% of its internal
# energy, and the balancing's 870 BUFx2 drew 0.69 mW of the workload's clock
# power in the trial build. The chain falls short rather than past the target,
# and the next round adds what it lacks. A chain that drives flops ends on a
# BUFx2, since a delay cell driving a leaf's flops gave 100 ps of clock slew.
proc delay_cells {count drives_flops} {
  set long [expr {int($count / $::env(CTS_LONG_DELAY_STEPS))}]
  if {$drives_flops && $long > 0 && $count - $long * $::env(CTS_LONG_DELAY_STEPS) < 1} {
    incr long -1
  }
  set short [expr {int($count - $long * $::env(CTS_LONG_DELAY_STEPS))}]
  return [concat [lrepeat $long $::env(CTS_LONG_DELAY_BUFFER)] [lrepeat $short $::env(CTS_DELAY_BUFFER)]]
}

proc delay_tap {iterm count} {
  foreach cell [delay_cells $count 0] {
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] \
      -buffer_name clkdelay_$::delay_count -net_name clkdelay_net_$::delay_count
    incr ::delay_count
  }
}

proc delay_sinks {pins count} {
  foreach cell [delay_cells $count 1] {
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -buffer_name clkdelay_$::delay_count -net_name clkdelay_net_$::delay_count
    incr ::delay_count
  }
}

# Groups by clock: {tap {leaf taps}}; an empty tap for leaves of a root tree
set groups {}
foreach clock_net {core_clk fab_clk} {
  lassign [walk_tree [$block findNet $clock_net]] leaves gates
  foreach leaf $leaves {
    dict lappend groups $clock_net [list {} [list [leaf_tap $leaf]]]
  }
  foreach gate $gates {
    set gate_leaves [lindex [walk_tree [[$gate findITerm GCLK] getNet]] 0]
    dict lappend groups $clock_net [list [$gate findITerm CLK] [lmap leaf $gate_leaves {leaf_tap $leaf}]]
  }
}
foreach entry $macro_pins {
  set net [[lindex $entry 0] getNet]
  dict lappend groups core_clk [list [[[driver $net] getInst] findITerm A] [list [leaf_tap $net]]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set step $::env(CTS_DELAY_STEP)
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set balance_report {}
dict for {clock_net clock_groups} $groups {
  set means {}
  foreach group $clock_groups {
    foreach leaf [lindex $group 1] {
      lappend means [latency [lindex $leaf 1]]
    }
  }
  set means [lsort -real $means]
  set target [lindex $means [expr {int([llength $means] * $::env(CTS_BALANCE_QUANTILE))}]]
  set before $delay_count

  foreach group $clock_groups {
    lassign $group tap leaves
    if {$tap eq ""} {
      continue
    }
    set latest 0.0
    foreach leaf $leaves {
      set mean [latency [lindex $leaf 1]]
      if {$mean <= $target} {
        set latest [expr {max($latest, $mean)}]
      }
    }
    if {$latest > 0 && $target - $latest > $step} {
      delay_tap $tap [expr {int(($target - $latest) / $step)}]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # Leaves nest where a repair buffer hangs below a leaf buffer, and the delay
  # that an upper leaf takes reaches every leaf below it. So a leaf's tap takes
  # the smallest deficit among its own sinks and the leaves below it, its own
  # sinks take the rest behind a buffer of their own, and a leaf waits while a
  # leaf above it takes delay in the same round. All
  # deficits of a round are found before any delay goes in. Deciding leaf by
  # leaf, on the leaf's own sinks alone, left nested leaves 60 to 120 ps late
  # (4_1_cts of the closure run: the sorter's free-tree registers at 575 ps and
  # the sweep control's lane_group registers at 511 ps, against a target of
  # 455 ps).
  for {set round 0} {$round < 10} {incr round} {
    set inserted $delay_count
    set deficits {}
    set upstream {}
    set taps {}
    set sinks_of {}
    foreach group $clock_groups {
      foreach leaf [lindex $group 1] {
        lassign $leaf tap sinks
        set own [[[[$tap getInst] findITerm Y] getNet] getName]
        dict set deficits $own [expr {$target - [latency $sinks]}]
        dict set upstream $own [upstream_nets $tap]
        dict set taps $own $tap
        dict set sinks_of $own $sinks
      }
    }
    set wanted $deficits
    dict for {own nets} $upstream {
      foreach net $nets {
        if {[dict exists $wanted $net]} {
          dict set wanted $net [expr {min([dict get $wanted $net], [dict get $deficits $own])}]
        }
      }
    }
    dict for {own tap} $taps {
      set deficit [dict get $wanted $own]
      set own_deficit [dict get $deficits $own]
      if {$own_deficit <= $tolerance} {
        continue
      }
      set waiting 0
      foreach net [dict get $upstream $own] {
        if {[dict exists $wanted $net] && [dict get $wanted $net] > $tolerance} {
          set waiting 1
          break
        }
      }
      if {$waiting} {
        continue
      }
      if {$deficit > $tolerance} {
        delay_tap $tap [expr {max(1, int($deficit / $step))}]
      } else {
        # A leaf below is already late: the leaf's own sinks take the delay
        delay_sinks [dict get $sinks_of $own] [expr {max(1, int($own_deficit / $step))}]
      }
    }
    if {$delay_count == $inserted} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  lappend balance_report [format "  %-8s target %.1f ps, %d delay buffers, %d leaves" $clock_net $target \
    [expr {$delay_count - $before}] [llength $means]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree figures at SS with placement parasitics
proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  set values [lsort -real $values]
  set count [llength $values]
  return [format "%5d sinks  min %6.1f  p5 %6.1f  mean %6.1f  p95 %6.1f  max %6.1f ps" $count \
    [lindex $values 0] [lindex $values [expr {$count / 20}]] [expr {[tcl::mathop::+ {*}$values] / $count}] \
    [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
}

set core_pins {}
set flop_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set pin [sta_pin [$inst findITerm CLK]]
    lappend flop_pins $pin
    if {[$inst getRegion] eq "NULL"} {
      lappend core_pins $pin
    }
  }
}
set report [open $::env(REPORTS_DIR)/4_cts_clocks.txt w]
puts $report "Clock trees at SS, placement parasitics, clock wires at $::env(CTS_WIRE_LAYER)"
puts $report ""
puts $report "Latency at the flops (mean of early and late arrival); fab_clk reaches the fences only:"
puts $report [format "  %-10s %s" core_clk [spread $core_pins]]
foreach region [$block getRegions] {
  set pins {}
  foreach inst [$region getRegionInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend pins [sta_pin [$inst findITerm CLK]]
    }
  }
  puts $report [format "  %-10s %s" [$region getName] [spread $pins]]
}
puts $report ""
puts $report "SRAM clock pins:"
foreach entry $macro_pins {
  set pin [sta_pin [lindex $entry 0]]
  puts $report [format "  %-36s %6.1f ps, slew %.1f ps" [get_full_name $pin] \
    [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}] \
    [get_property $pin slew_max_rise]]
}
puts $report [join $macro_report "\n"]
puts $report ""
puts $report "Balancing:"
puts $report "  builder's delay buffers taken out: $builder_delays"
puts $report "  clock gates driving their trees directly: $gate_roots"
puts $report "  repair buffers taken off the upper nets: $upper_repairs"
puts $report [join $balance_report "\n"]
puts $report ""
set slews {}
foreach pin [concat $flop_pins [lmap entry $macro_pins {sta_pin [lindex $entry 0]}]] {
  lappend slews [get_property $pin slew_max_rise]
}
puts $report [format "Largest clock-pin slew: %.1f ps" [tcl::mathfunc::max {*}$slews]]

# Cells of a tree below a net, clock gates included
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend cells {*}[tree_cells [$output getNet]]
        }
      }
    }
  }
  return $cells
}

set cells {}
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach clock_net {core_clk fab_clk} {
  foreach inst [tree_cells [$block findNet $clock_net]] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set kind gate
    } elseif {![regexp {^(clkbuf_port|clkbuf_macro|clkbuf|clkdelay|clkload|delaybuf|wire|max_length)} [$inst getName] -> kind]} {
      set kind other
    }
    dict incr cells [format "%-8s %-12s %s" $clock_net $kind [$master getName]]
    if {$kind ne "gate"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
  }
}
puts $report "Tree cells (clkbuf the builder's, clkbuf_port and clkbuf_macro ours, wire and"
puts $report "max_length the repair's, clkdelay the balancing's):"
foreach key [lsort [dict keys $cells]] {
  puts $report [format "  %-48s %5d" $key [dict get $cells $key]]
}
puts $report [format "Tree cell area, clock gates aside: %.1f um2" $area]
close $report
report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/4_cts_clocks.txt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/4_cts_clocks.txt

write_db $::env(OUTPUT_DB)
