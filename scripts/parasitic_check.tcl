# Loaded drivers without parasitics, for the reports on extracted parasitics

# Returns {unannotated bare}: every driver that the SPEF leaves without
# parasitics, and those of them whose net has a load. A spare gate's open
# output, a clock tree's dummy load and an unused input have no wire to extract,
# so only the second count says whether the SPEF belongs to this netlist.
proc bare_loaded_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set lines [split [string trim $annotation] "\n"]
  if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]
      || [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}] < 0} {
    error "unreadable parasitic annotation report: [lindex $lines 0]"
  }
  set bare 0
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
    } else {
      # A name that resolves to neither pin nor net counts as bare
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
      incr bare
    }
  }
  return [list $unannotated $bare]
}
