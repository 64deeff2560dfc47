# Synthesis figures

read_db $::env(SYNTH_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind from the LEF areas that placement will see
set cells 0
set flops 0
set gates 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match ICG* $name]} {
    incr gates
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

set report [open $::env(SYNTH_SUMMARY) w]
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "clock_gates $gates"
puts $report "macros $macros"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
puts [format "synth: %d cells, %d flops, %d clock gates, %.1f um2 of cells, %d macros of %.1f um2, SLVT %.1f%%" \
  $cells $flops $gates $cell_area $macros $macro_area [expr {100.0 * $slvt / $cells}]]

# Fail if the RTL clock gates were lost
if {$gates == 0} {
  puts "synth: ERROR: no ICG survived synthesis"
  exit 1
}
