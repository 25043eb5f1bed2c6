# The start database's cells in the ECO's final database, filled

read_db $::env(INPUT_DB)
source eco/start_cells.tcl

set cells [read_start_cells $::env(START_CELLS)]
set swapped [check_start_cells $cells "final database"]

set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $cells [$inst getName]] && [$master getType] ne "CORE_SPACER"} {
    lappend added "[$inst getName] [$master getName]"
  }
}
set report [open $::env(OUTPUT) w]
puts $report "Start cells: [dict size $cells], every one in place; $swapped with another threshold voltage"
puts $report "Cells added, fill aside: [llength $added]"
foreach line [lsort $added] {
  puts $report "  $line"
}
close $report
