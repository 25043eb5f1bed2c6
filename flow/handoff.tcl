# Hand-off views of the final block, one step (HANDOFF_STEP) per session

set step $::env(HANDOFF_STEP)
set design $::env(DESIGN_TOP)

switch $step {
  lef {
    read_db $::env(INPUT_DB)
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

    # Read the abstract back
    set channel [open $::env(OUTPUT)]
    set text [read $channel]
    close $channel
    set pins [dict create]
    set pin ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        dict set pins $pin {}
      } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        dict lappend pins $pin $layer
      }
    }

    # Outline, pins and their layers against the database
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set size [format "%g BY %g" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
    set problems {}
    if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> width height]} {
      lappend problems "no SIZE"
    } elseif {[format "%g BY %g" $width $height] ne $size} {
      lappend problems "SIZE $width BY $height, the die is $size"
    }
    set counts [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![dict exists $pins $name]} {
        lappend problems "$name: no PIN"
        continue
      }
      set layers [lsort -unique [dict get $pins $name]]
      set type [$bterm getSigType]
      if {$type in {POWER GROUND}} {
        if {$layers ne {M8 M9}} {
          lappend problems "$name: [string tolower $type] pin on {$layers}, not on M8 and M9"
        }
      } elseif {![llength $layers] || [llength [lsearch -all -inline -not -regexp $layers {^M[4-7]$}]]} {
        lappend problems "$name: signal pin on {$layers}, not within M4 to M7"
      }
      dict incr counts $type
      dict unset pins $name
    }
    foreach name [dict keys $pins] {
      lappend problems "$name: PIN with no port in the database"
    }
    # A failed abstract is removed, so that make builds it again
    if {[llength $problems]} {
      file delete $::env(OUTPUT)
      error "$::env(OUTPUT) has [llength $problems] problems:\n[join [lrange $problems 0 19] \n]"
    }
    puts "Abstract $size um, pins by type: $counts"
  }

  liberty {
    set corner $::env(LIB_CORNER)
    read_db $::env(INPUT_DB)
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_spef $::env(FINAL_SPEF)

    # write_timing_model puts the input ports' driving cell into every arc from
    # the port, the clock port's into every clock-to-output and check arc, so the
    # model is written from a copy of the SDC without set_driving_cell
    set channel [open $::env(SDC_FILE)]
    set text [read $channel]
    close $channel
    set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text "# set_driving_cell left out" text]
    file mkdir $::env(WORK_DIR)
    set undriven [file join $::env(WORK_DIR) [file rootname [file tail $::env(SDC_FILE)]].$corner.sdc]
    set channel [open $undriven w]
    puts -nonewline $channel $text
    close $channel
    puts "Left out $dropped set_driving_cell commands of $::env(SDC_FILE) in $undriven"

    set ::clock_tree_built 1
    read_sdc $undriven
    write_timing_model -library_name [file rootname [file tail $::env(OUTPUT)]] -cell_name $design \
      $::env(OUTPUT)
  }

  sdc {
    read_db $::env(INPUT_DB)
    source flow/session.tcl
    read_spef -corner slow $::env(FINAL_SPEF)
    read_spef -corner fast $::env(FINAL_SPEF)

    # The port budgets are resolved to this layout's reference registers, so
    # the written SDC stands without the sign-off helper it sources
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    write_sdc -no_timestamp $::env(OUTPUT)
  }

  check {
    # Both models back into OpenSTA, one corner each, with the abstract around a one-instance top
    lassign $::env(MODELS) slow_model fast_model
    read_lef $::env(TECH_LEF)
    read_lef $::env(ABSTRACT)
    define_corners slow fast
    read_liberty -corner slow $slow_model
    read_liberty -corner fast $fast_model
    set ports [dict create]
    foreach corner {slow fast} model [list $slow_model $fast_model] {
      set cell [get_lib_cells [file rootname [file tail $model]]/$design]
      dict set ports $corner [llength [get_lib_pins -of_objects $cell]]
    }
    if {[dict get $ports slow] == 0 || [dict get $ports slow] != [dict get $ports fast]} {
      error "the models have [dict get $ports slow] and [dict get $ports fast] ports"
    }

    file mkdir $::env(WORK_DIR)
    set wrapper [file join $::env(WORK_DIR) handoff_check.v]
    set channel [open $wrapper w]
    puts $channel "module handoff_check (core_clk, m_topk_tvalid);"
    puts $channel "  input core_clk;"
    puts $channel "  output m_topk_tvalid;"
    puts $channel "  $design block (.core_clk(core_clk), .m_topk_tvalid(m_topk_tvalid));"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design handoff_check
    # An ideal clock takes the model's insertion delay off its arcs
    create_clock -name core_clk -period $::env(CLOCK_PERIOD_PS) [get_ports core_clk]
    set_propagated_clock [get_clocks core_clk]
    set_output_delay 0 -clock core_clk [get_ports m_topk_tvalid]

    # Clock to m_topk_tvalid must be at least 10% shorter in the fast model,
    # well inside the difference of the corners' cells. A session that holds both
    # corners writes the slow figure into both models.
    set delays [dict create]
    foreach corner {slow fast} {
      set path [lindex [find_timing_paths -path_delay max -scenes $corner -to [get_ports m_topk_tvalid]] 0]
      if {$path eq ""} {
        error "no path from core_clk to m_topk_tvalid in the $corner model"
      }
      dict set delays $corner [sta::time_sta_ui [$path data_arrival_time]]
    }
    puts [format "Models: %d ports each, core_clk to m_topk_tvalid %.1f ps slow, %.1f ps fast" \
      [dict get $ports slow] [dict get $delays slow] [dict get $delays fast]]
    if {!([dict get $delays fast] > 0 && [dict get $delays fast] < 0.9 * [dict get $delays slow])} {
      error "core_clk to m_topk_tvalid is not 10% shorter in $fast_model than in $slow_model"
    }
  }

  netlist {
    # The routed netlist with every cell, taps and fill among them, for the
    # SoC's layout-versus-schematic and power views
    read_db $::env(INPUT_DB)
    write_verilog $::env(OUTPUT)
    set fill 0
    foreach pattern $::env(FILL_CELLS) {
      set channel [open $::env(OUTPUT)]
      set text [read $channel]
      close $channel
      incr fill [regexp -all "\\m$pattern\\M" $text]
    }
    if {$fill == 0} {
      file delete $::env(OUTPUT)
      error "the physical netlist has no fill cell"
    }
    puts "Physical netlist: $fill fill cell instances"
  }

  timing {
    # The routed netlist, the SPEF and the written SDC of one mode, read back in
    # OpenSTA at SS, against the flow's final report of the same mode: worst
    # setup and hold slack of core_clk within 1% (at least 0.1 ps, the report's
    # rounding). This step runs
    # in OpenSTA's own binary (sta), as the SoC's timing would.
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)

    set reference [dict create]
    set channel [open $::env(REFERENCE)]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^slow\s+(setup|hold)\s+core_clk\s+(\S+)} $line -> check wns]
          && ![dict exists $reference $check]} {
        dict set reference $check $wns
      }
    }
    close $channel
    set lines {}
    set problems {}
    foreach check {setup hold} delay {max min} {
      if {![dict exists $reference $check]} {
        error "$::env(REFERENCE) has no slow $check line for core_clk"
      }
      set path [lindex [find_timing_paths -path_delay $delay -path_group core_clk] 0]
      if {$path eq ""} {
        error "no $check path of core_clk in the read-back netlist"
      }
      set slack [sta::time_sta_ui [$path slack]]
      set expected [dict get $reference $check]
      set tolerance [expr {max(0.1, 0.01 * abs($expected))}]
      set verdict [expr {abs($slack - $expected) <= $tolerance ? "PASS" : "FAIL"}]
      lappend lines [format "%-6s %s %8.1f ps read back, %8.1f ps in %s, tolerance %.1f ps  %s" $check \
        [file tail $::env(MODE_SDC)] $slack $expected [file tail $::env(REFERENCE)] $tolerance $verdict]
      if {$verdict eq "FAIL"} {
        lappend problems $check
      }
    }
    set channel [open $::env(OUTPUT) w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
    if {[llength $problems]} {
      file delete $::env(OUTPUT)
      error "the read-back netlist misses the final report's slack: $problems"
    }
  }

  default {
    error "unknown HANDOFF_STEP $step"
  }
}
