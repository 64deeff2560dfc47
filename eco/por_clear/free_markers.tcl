# Power-on clear: take the wires off around the route's last markers

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the markers of the last route
set report $::env(REPORT_DIR)/eco_drc.rpt
if {![file exists $report]} {
  puts "por_clear_route: ERROR: no marker report $report"
  exit 1
}
set boxes {}
set handle [open $report]
foreach line [split [read $handle] \n] {
  if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
}
close $handle
if {![llength $boxes]} {
  puts "por_clear_route: ERROR: no marker in $report"
  exit 1
}

# Take off the wires of every signal net on a cell within 3 um of a marker
# Routing only the markers' own nets again left the same spacing markers
# against a key SRAM's edge in three sessions, because the nets around them
# kept the tracks that a clean route needs. Clock nets keep their wires.
set reach [expr {round(3.0 * $dbu)}]
set nets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach &&
        [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
}
foreach net [dict values $nets] {
  odb::dbWire_destroy [$net getWire]
}
puts "por_clear_route: [dict size $nets] signal nets within 3 um of [llength $boxes] markers lose their wires"
write_db $::env(IN_DB)
