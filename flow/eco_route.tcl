# Detailed route of the timing ECO's changed nets
# Runs in a session of its own on the database that flow/eco.tcl wrote, with
# the wires of the changed nets taken off and their global routes stored.
# When the router stops with DRT-1231 (a pin without access point) on a cell
# beside the changes, the wires of every net on that cell are taken off too,
# the database is written back over IN_DB, and the script exits with status
# 3, so that the caller starts a new session on it. The error carries only
# its code, so the router's report is kept to find the pin. Markers left
# after the route lead once (MARKER_ROUND 0) to status 4 in the same way.

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]

if {![info exists ::env(MARKER_ROUND)]} {
  set ::env(MARKER_ROUND) 0
}
set drc_file $report_dir/eco_drc.rpt
file delete -force $drc_file
utl::teeStringBegin
# Twenty iterations: on the fourth pass's database the fresh-session route
# reached its last count (2 markers) at the seventh, and none of the next
# 24 lowered it.
set failed [catch {detailed_route -output_drc $drc_file -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1} message]
set report [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $report -> pin_name]} {
    puts "eco_route: ERROR: detailed route failed: $message"
    exit 1
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts "eco_route: ERROR: no instance for $pin_name"
    exit 1
  }
  # From the second such stop on, the nets of every cell within 3 um of that
  # cell lose their wires too: on the sixth run the router stopped on the
  # scan enable pins of three different flops in three runs.
  set stops_file $report_dir/eco_route_stops.txt
  set stops 0
  if {[file exists $stops_file]} {
    set handle [open $stops_file]
    set stops [string trim [read $handle]]
    close $handle
  }
  incr stops
  set handle [open $stops_file w]
  puts $handle $stops
  close $handle
  set cells [list $inst]
  if {$stops > 1} {
    set box [$inst getBBox]
    set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach &&
          [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach &&
          ![[$other getMaster] isBlock]} {
        lappend cells $other
      }
    }
  }
  set nets 0
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr nets
      }
    }
  }
  if {$nets == 0} {
    puts "eco_route: ERROR: $pin_name had no access point, and its cell has no routed net left to take off"
    exit 1
  }
  write_db $::env(IN_DB)
  puts "eco_route: $pin_name had no access point (stop $stops), the wires of $nets nets on [llength $cells] cells are off, route again"
  exit 3
}

# Fail only on markers beyond those of the round's input database
proc count_markers {path} {
  if {![file exists $path]} {
    puts "eco_route: ERROR: no marker report $path"
    exit 1
  }
  set markers 0
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
  return $markers
}
set markers [count_markers $drc_file]
if {![info exists ::env(ECO_MARKERS)]} {
  puts "eco_route: ERROR: no marker report of the input database in ECO_MARKERS"
  exit 1
}
set routed_markers [count_markers $::env(ECO_MARKERS)]
puts "eco_route: detailed route left $markers DRC markers, the input database $routed_markers"

# Route the signal nets of the last markers again, once
# The routing stage of the fourth pass left two M3 spacing markers between
# VSS and a signal net after 64 iterations, and the ECO's first route kept
# them. The wires of the signal nets named in each marker are taken off, and
# a new session routes them from their global routes. The result of the
# first route is written meanwhile, and stays unless the second leaves fewer
# markers.
set count_file $report_dir/eco_route_markers.txt
if {$markers > 0 && $::env(MARKER_ROUND) == 0} {
  write_db $::env(OUT_DB)
  set handle [open $count_file w]
  puts $handle $markers
  close $handle
  file copy -force $drc_file $report_dir/eco_drc_first.rpt
  set handle [open $drc_file]
  set names [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {$name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $handle
  set nets 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  if {$nets > 0} {
    write_db $::env(IN_DB)
    puts "eco_route: the wires of the $nets signal nets in the markers are off, route again"
    exit 4
  }
  file delete $count_file
}
if {$::env(MARKER_ROUND) == 1} {
  set handle [open $count_file]
  set first [string trim [read $handle]]
  close $handle
  if {![string is integer -strict $first]} {
    puts "eco_route: ERROR: cannot read the first route's marker count from $count_file"
    exit 1
  }
  if {$markers >= $first} {
    puts "eco_route: the second route left $markers markers, the first $first, so the first stands"
    file copy -force $report_dir/eco_drc_first.rpt $drc_file
    set markers $first
    if {$markers > $routed_markers} {
      puts "eco_route: ERROR: the ECO's routing added DRC markers"
      exit 1
    }
    puts "eco_route: kept $::env(OUT_DB)"
    exit 0
  }
}
if {$markers > $routed_markers} {
  puts "eco_route: ERROR: the ECO's routing added DRC markers"
  exit 1
}
write_db $::env(OUT_DB)
puts "eco_route: wrote $::env(OUT_DB)"
