# Metal revision 1: route of the changed nets with every other net held

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set handle [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "metal_route: ERROR: no net $name in $::env(IN_DEF)"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    puts "metal_route: ERROR: $name is still routed in $::env(IN_DEF)"
    exit 1
  }
  dict set changed $name 1
}
close $handle
puts "metal_route: [dict size $changed] changed nets to route"

# Read the router's patches from the DEF's nets, as {layer x1 y1 x2 y2}
set net_patches [dict create]
set handle [open $::env(IN_DEF)]
set in_nets 0
set name ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS \d+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    continue
  }
  foreach {match layer_name x y dx1 dy1 dx2 dy2} [regexp -all -inline \
      {(?:NEW|ROUTED) (\S+) [^(]*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
    dict lappend net_patches $name [list $layer_name [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
}
close $handle

# Hold every other routed net as a special net
# The router moves neighbouring nets and clock trunks even when their wires
# are FIXED or dont_touch, so in this scratch session every other net
# becomes special, with its wires, vias and patches as special shapes, which
# the router keeps. Only the changed nets' wiring leaves the session. The
# session reads the DEF because one read from the .odb crashed in this step.
set paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set tech [ord::get_db_tech]
set held 0
set shapes 0
set patches 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin [$net getWire]
  while {[$paths getNextPath $wire_path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  # Copy the router's patches too, which the path iterator leaves out
  if {[dict exists $net_patches [$net getName]]} {
    foreach patch [dict get $net_patches [$net getName]] {
      lassign $patch layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        puts "metal_route: ERROR: patch of [$net getName] on unknown layer $layer_name"
        exit 1
      }
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      incr patches
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  incr held
}
puts "metal_route: held $held nets as special, $shapes shapes and $patches patches"

# Block the faults that the rule check found after an earlier round
set blocked 0
if {[file exists $::env(BLOCKS)]} {
  set handle [open $::env(BLOCKS)]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
      puts "metal_route: ERROR: no layer $layer_name in $::env(BLOCKS)"
      exit 1
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    incr blocked
  }
  close $handle
}
puts "metal_route: $blocked routing blockages from earlier rounds"

# Route on the flow's layers and capacity settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
global_route -verbose
puts "metal_route: global route done"

set drc_file $report_dir/metal_route_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

# Count the router's markers
set markers 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
}
puts "metal_route: detailed route left $markers DRC markers"

# Check that only the changed nets took wires
foreach net [$block getNets] {
  set routed [expr {[$net getWire] ne "NULL"}]
  if {$routed != [dict exists $changed [$net getName]] && ![$net isSpecial]} {
    puts "metal_route: ERROR: [$net getName] is [expr {$routed ? {routed} : {unrouted}}]"
    exit 1
  }
}

write_def $::env(OUT_DEF)
puts "metal_route: wrote $::env(OUT_DEF)"

# Rip up the held nets that the router's markers name, for the next round
# The router cannot move a held net, so a fault between a changed net and a
# held one can stay through every iteration; a blockage on the fault's box
# only moved the faults onto the blockage. Each held signal net that a marker
# names is added to the RIPPED list: the next round takes its wires off and
# routes it with the changed nets. A marker that names no held net, or a
# held net that is not a plain signal net, stops the stage.
if {$markers > 0} {
  set plain_changed [dict create]
  dict for {name unused} $changed {
    dict set plain_changed [string map {\\ ""} $name] 1
  }
  set ripped [dict create]
  if {[file exists $::env(RIPPED)]} {
    set handle [open $::env(RIPPED)]
    foreach name [split [string trim [read $handle]] \n] {
      if {$name ne ""} {
        dict set ripped $name 1
      }
    }
    close $handle
  }
  set handle [open $drc_file]
  set lines [split [read $handle] \n]
  close $handle
  set read_markers 0
  set names {}
  foreach line $lines {
    if {[regexp {violation type: (.*)} $line -> rule]} {
      set names {}
    } elseif {[regexp {srcs: (.*)} $line -> sources]} {
      set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
      incr read_markers
      set held_names [lmap name $names {expr {[dict exists $plain_changed [string map {\\ ""} $name]] ? [continue] : $name}}]
      if {![llength $held_names]} {
        puts "metal_route: ERROR: $rule on $layer at ($bx1, $by1) um names no held net ([join $names { and }])"
        exit 1
      }
      foreach name $held_names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
          puts "metal_route: ERROR: $rule on $layer at ($bx1, $by1) um names $name, which is not a plain signal net"
          exit 1
        }
        if {![dict exists $ripped $name]} {
          puts "metal_route: $rule on $layer at ($bx1, $by1) um: $name is ripped up for the next round"
          dict set ripped $name 1
        }
      }
    }
  }
  if {$read_markers != $markers} {
    puts "metal_route: ERROR: read $read_markers of $markers markers in $drc_file"
    exit 1
  }
  set handle [open $::env(RIPPED) w]
  puts $handle [join [dict keys $ripped] \n]
  close $handle
  puts "metal_route: $markers DRC markers, [dict size $ripped] held nets ripped up for the next round"
  exit 4
}
