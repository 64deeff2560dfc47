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

# Take the wires off nets that end on their own pin at a gcell line
# The router works in boxes bounded by gcell lines. A box that holds the end
# of a net's wire on one of the net's pins, but none of that pin's access
# points, stops the route with DRT-1231. Detailed routing leaves such ends
# where a gcell line crosses an M2 pin between its outermost access point
# and its end, which on the scan flop's D, SI and SE pins are 5 to 49 nm
# apart. In the sixth to eighth runs the ECO's route stopped so on the SE
# pins of accumulator_q[12] and key_q[111], whose wires began on the line
# 11 and 5 nm short of the pin's end. These nets are routed again from
# their global routes.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "eco_route: ERROR: no gcell grid in $::env(IN_DB)"
  exit 1
}
set grid_lines [dict create]
foreach x [$grid getGridX] {
  dict set grid_lines x$x 1
}
foreach y [$grid getGridY] {
  dict set grid_lines y$y 1
}
# Orientations as {xx xy yx yy}, taking (x, y) to (xx x + xy y, yx x + yy y)
set orients {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
             MX {1 0 0 -1} MY {-1 0 0 1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}}
set bottom_level [$block getMinRoutingLayer]
set master_pins [dict create]
set paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set cut_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  # Place the net's pin shapes on the routing layers
  set pins {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {![dict exists $master_pins $key]} {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] >= $bottom_level} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      dict set master_pins $key $boxes
    }
    set boxes [dict get $master_pins $key]
    if {![llength $boxes]} {
      continue
    }
    set transform [[$iterm getInst] getTransform]
    lassign [dict get $orients [$transform getOrient]] xx xy yx yy
    lassign [$transform getOffset] dx dy
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set ax [expr {$dx + $xx * $x1 + $xy * $y1}]
      set ay [expr {$dy + $yx * $x1 + $yy * $y1}]
      set bx [expr {$dx + $xx * $x2 + $xy * $y2}]
      set by [expr {$dy + $yx * $x2 + $yy * $y2}]
      lappend pins [list $layer [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] \
        [expr {max($ay, $by)}] "[[$iterm getInst] getName]/[$mterm getName]"]
    }
  }
  if {![llength $pins]} {
    continue
  }

  # Look for a segment end on a gcell line inside one of those shapes
  $paths begin [$net getWire]
  set found ""
  while {$found eq "" && [$paths getNextPath $wire_path]} {
    while {$found eq "" && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set sx1 [$shape xMin]; set sy1 [$shape yMin]; set sx2 [$shape xMax]; set sy2 [$shape yMax]
      foreach pin $pins {
        lassign $pin pin_layer px1 py1 px2 py2 pin_name
        if {$pin_layer ne $layer || $sx2 <= $px1 || $sx1 >= $px2 || $sy2 <= $py1 || $sy1 >= $py2} {
          continue
        }
        if {$sx2 - $sx1 >= $sy2 - $sy1} {
          set ends [list x $sx1 $px1 $px2 x $sx2 $px1 $px2]
        } else {
          set ends [list y $sy1 $py1 $py2 y $sy2 $py1 $py2]
        }
        foreach {axis end low high} $ends {
          if {$end > $low && $end < $high && [dict exists $grid_lines $axis$end]} {
            set found "$pin_name at $axis = [expr {double($end) / [$block getDbUnitsPerMicron]}] um"
          }
        }
      }
    }
  }
  if {$found ne ""} {
    puts "eco_route: [$net getName] ends on $found"
    lappend cut_nets $net
  }
}
foreach net $cut_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco_route: [llength $cut_nets] nets ended on their own pin at a gcell line, their wires are off"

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
