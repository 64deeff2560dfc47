# Metal revision 1: rule check of the changed nets among regular wires

set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the area of the changed nets' wires
set changed [dict create]
set handle [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  dict set changed $name 1
}
close $handle
set plain_changed [dict create]
dict for {name unused} $changed {
  dict set plain_changed [string map {\\ ""} $name] 1
}
set paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set die [$block getDieArea]
set areas {}
dict for {name unused} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "metal_check: ERROR: $name is not routed in $::env(IN_DEF)"
    exit 1
  }
  set area {}
  $paths begin [$net getWire]
  while {[$paths getNextPath $wire_path]} {
    while {[$paths getNextShape $path_shape]} {
      set box [$path_shape cget -shape]
      if {$area eq ""} {
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $area x1 y1 x2 y2
        set area [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
  lassign $area x1 y1 x2 y2
  lappend areas $name [list [expr {max([$die xMin], $x1 - $dbu)}] [expr {max([$die yMin], $y1 - $dbu)}] \
    [expr {min([$die xMax], $x2 + $dbu)}] [expr {min([$die yMax], $y2 + $dbu)}]]
}

# Check each changed net's area, 1 um around its wires, with every net regular
# The scratch route sees the held nets only as special shapes. On the test
# design, before the router's patches were held too, it left two corner
# spacing faults on M2 against them that only this check found.
set report [open $::env(OUT_MARKERS) w]
foreach {name area} $areas {
  puts "metal_check: checking $name in [format {(%.3f, %.3f) to (%.3f, %.3f)} \
    {*}[lmap value $area {expr {double($value) / $dbu}}]] um"
  set part $::env(OUT_MARKERS).part
  file delete -force $part
  drt::check_drc -box $area -output_file $part -marker_name metal_check
  if {![file exists $part]} {
    puts "metal_check: ERROR: no marker report for $name"
    exit 1
  }
  set handle [open $part]
  puts -nonewline $report [read $handle]
  close $handle
  file delete $part
}
close $report

# Block each fault on a changed net for the next route
# The blockage covers the fault's own box on its layer. A box grown by a
# track pitch covered a changed net's pin access on the test design and
# left a short that no round could mend.
set handle [open $::env(OUT_MARKERS)]
set lines [split [read $handle] \n]
close $handle
set total 0
set found 0
set seen [dict create]
set blocks [open $::env(BLOCKS) a]
foreach line $lines {
  if {[regexp {violation type: (.*)} $line -> rule]} {
    set names {}
  } elseif {[regexp {srcs: (.*)} $line -> sources]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names [string map {\\ ""} $name]
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
    # Count a fault once where the areas of two changed nets overlap
    set key [list $rule $layer $bx1 $by1 $bx2 $by2]
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    incr total
    set ours [lmap name $names {expr {[dict exists $plain_changed $name] ? $name : [continue]}}]
    if {![llength $ours]} {
      continue
    }
    puts $blocks "$layer [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}]"
    puts "metal_check: $rule on $layer between [join $names { and }] at ($bx1, $by1) um"
    incr found
  }
}
close $blocks
puts "metal_check: $found faults on the changed nets, $total in the area"
if {$total != $found} {
  puts "metal_check: ERROR: [expr {$total - $found}] faults in the area involve no changed net"
  exit 1
}
exit [expr {$found ? 4 : 0}]
