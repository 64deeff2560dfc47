# Power-on clear: move the new cells beside the route's last markers
#
# Runs in a session of its own on IN_DB, the routed database whose markers'
# nets have lost their wires (flow/eco_route.tcl, status 4). Each new cell of
# the edit within REACH of a marker is legalized again with a placement
# blockage over the marker and every other cell locked, its nets lose their
# wires, and the incremental global route gives them new guides. Then a
# global route as the timing ECO round will make it must reach every pin of
# those nets on the pin's own layer (guide_check.tcl); a new cell whose pin
# it misses is moved again. Exits with status 5, writing nothing, when no
# new cell stands near a marker.
#
# In the fifth edit's route the same marker came back in three sessions:
# M3 spacing between a VSS via stack under an M5 strap and the scan enable
# net of an unchanged fill buffer flop, whose release 1.0 route had left the
# pin beside the stack on M2 where a new clear gate now stands. Taking wires
# off the nets within 3 um (free_markers.tcl) did not clear it, since the
# gate kept the track.

set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
  puts "por_clear_nudge: ERROR: $text"
  exit 1
}

# Read the markers of the last route
set report $::env(REPORT_DIR)/eco_drc.rpt
if {![file exists $report]} {
  fail "no marker report $report"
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
  fail "no marker in $report"
}

# The edit's new cells, by the names that edit.tcl gives them
proc is_new {name} {
  foreach pattern {por_clear_* walk_read* scan_lock_keep scan_lock_inputs scan_lock_reset scan_lock_next
                   {u_scan_lock.noscan_por_q$_DFF_P_} {u_tag_store.power_walk_prev_n_q$_DFF_P_}} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# New cells within 1.5 um of a marker
set reach [expr {round(1.5 * $dbu)}]
set moving {}
foreach inst [$block getInsts] {
  if {![is_new [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach &&
        [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
      lappend moving $inst
      break
    }
  }
}
if {![llength $moving]} {
  puts "por_clear_nudge: no new cell within 1.5 um of [llength $boxes] markers"
  exit 5
}

# Move cells away from boxes: every other cell locked, a site of padding on
# each side as in the edit, the SRAMs kept 1 um clear. The moved cells' nets
# lose their wires and get new guides from an incremental global route with
# the edit's layer adjustments. Returns the moved cells' signal nets.
proc move_away {moving boxes reach} {
  set block $::block
  set dbu $::dbu
  foreach {layer adjustment} {M2 0.25 M3 0.15 M4 0.10 M5 0.10 M6 0.05 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
  global_route -start_incremental

  set places [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block [expr {$x1 - $reach}] [expr {$y1 - $reach}] \
      [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  }
  set halo [expr {round(1.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  if {[catch {detailed_placement} message]} {
    fail "legalizing the moved cells failed: $message"
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Only the moving cells may have moved, and each must have
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {$inst in $moving} {
      lassign [dict get $places $name] master x y
      lassign [$inst getLocation] nx ny
      puts [format "por_clear_nudge: %s moved from (%.3f, %.3f) to (%.3f, %.3f)" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}]]
      if {$now eq [dict get $places $name]} {
        fail "$name did not move out of its surroundings"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    } elseif {$now ne [dict get $places $name]} {
      fail "$name moved or changed"
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  return [dict values $nets]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set nets [move_away $moving $boxes $reach]
puts "por_clear_nudge: [llength $moving] new cells moved away from [llength $boxes] markers, [llength $nets] nets to route"

# The timing ECO round after the route routes globally afresh and builds
# each net that it repairs from the guides. A pin whose gcell has no guide on
# its own layer then stops it (RSZ-0074), as on the sixth edit after this
# step had moved por_clear_se_22. Route as the round will, and move a new
# cell with such a pin again, away from where it stands, at most twice.
source [file join [file dirname [info script]] guide_check.tcl]
set all_nets $nets
for {set round 1} {1} {incr round} {
  route_as_timing_eco
  set missing [pins_without_guides [lsort -unique $all_nets]]
  if {![llength $missing]} {
    puts "por_clear_nudge: every pin of the [llength [lsort -unique $all_nets]] nets of the moved cells has a guide on its own layer in the timing ECO's global route"
    break
  }
  set again {}
  set spots {}
  foreach item $missing {
    lassign $item inst_name pin_name net_name
    puts "por_clear_nudge: $inst_name/$pin_name has no guide on its layer in the global route of $net_name"
    set inst [$block findInst $inst_name]
    if {![is_new $inst_name]} {
      fail "$inst_name/$pin_name of $net_name, an unchanged cell, has no guide on its layer"
    }
    if {$inst ni $again} {
      lappend again $inst
      set box [$inst getBBox]
      lappend spots [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$round > 2} {
    fail "pins without a guide on their layer after two more moves"
  }
  lappend all_nets {*}[move_away $again $spots $reach]
}
write_db $::env(IN_DB)
