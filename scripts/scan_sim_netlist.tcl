# Verilog netlist of a stitched database, placed or routed, for the scan shift simulation
read_db $::env(SCAN_SIM_DATABASE)

# Drop macros and cells without signal pins
# In shift mode only the flops and the clock and scan enable trees matter, so we leave the
# SRAM outputs undriven rather than model the macros; taps and fillers have no function.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[$master isBlock] || $signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed macros and cells without signal pins"

write_verilog $::env(SCAN_SIM_NETLIST)
