# Timing ECO

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
# State that flow/eco_route.tcl keeps between its sessions
file delete -force $report_dir/eco_route_stops.txt $report_dir/eco_route_markers.txt
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Read the slow and fast corners, cell libraries first for the units
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x21} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Read parasitics
# The SPEF comes from a separate extraction session, since extraction
# rewrites the wires and this session saves the database.
if {![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)]} {
  puts "eco: ERROR: no SPEF of the routed database in ECO_SPEF"
  exit 1
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_slack before

# Count the violating endpoints
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "eco: $setup_ends setup and $hold_ends hold endpoints, $slew_pins slew and $cap_pins capacitance pins violate"
# Setup endpoints under 10 ps count too: on the sixth run this stage's
# extraction read +2.7 ps on a path that sign-off read at -3.3 ps.
set near_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 10]]
puts "eco: $near_ends setup endpoints under 10 ps"
if {$near_ends == 0 && $hold_ends == 0 && $slew_pins == 0 && $cap_pins == 0} {
  write_db $::env(OUT_DB)
  puts "eco: nothing to mend, wrote $::env(OUT_DB) unchanged"
  exit 0
}

# Record each instance's master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap threshold voltage on the failing paths
# Only LVT cells of the data paths go to SLVT. The two flavours share their
# layout and pins, so every routed wire stays valid and the database needs no
# new routing. A first version inserted buffers and routed again: with the
# old wires kept, the detailed router read 2.36 million violations and did
# not converge, and with every wire destroyed it rerouted from fresh guides
# and lost 400 ps of setup. The resizer's own flavour swap crashed on the
# routed database (signal 11 in repair_timing -sequence vt_swap), so the
# swaps are made here, path by path.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set master [[ord::get_db] findMaster $faster]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Paths under 10 ps of setup slack are swapped too: the swap is exact on the
# extracted wires, while the repairs below time the nets they change on
# estimates, which can take a few ps from paths that end the swap at zero.
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 10]
  if {![llength $ends]} {
    break
  }
  set swapped [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $swapped [$inst getName]]} {
        continue
      }
      set master [faster_master $inst]
      if {$master ne ""} {
        $inst swapMaster $master
        dict set swapped [$inst getName] 1
      }
    }
  }
  puts "eco: round $round, [llength $ends] failing endpoints, [dict size $swapped] cells to SLVT"
  if {![dict size $swapped]} {
    break
  }
}
report_slack after

# Check that only the flavour changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: ERROR: new instance $name"
    exit 1
  }
  set old [dict get $before $name]
  set master [$inst getMaster]
  if {$old eq [$master getName]} {
    continue
  }
  set old_master [[ord::get_db] findMaster $old]
  regsub {_ASAP7_75t_(L|SL|R)$} $old {} old_stem
  regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] {} new_stem
  if {$old_stem ne $new_stem || [$old_master getWidth] != [$master getWidth] ||
      [$old_master getHeight] != [$master getHeight]} {
    puts "eco: ERROR: $name changed from $old to [$master getName], not only its flavour"
    exit 1
  }
  incr swapped
}
puts "eco: swapped $swapped instances to another flavour, no wire changed"
set setup_ends [sta::endpoint_violation_count max]
set hold_ends [sta::endpoint_violation_count min]
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
puts "eco: $setup_ends setup and $hold_ends hold endpoints, $slew_pins slew and $cap_pins capacitance pins violate after the swap"

# With ECO_SWAP_ONLY=1 the stage ends here, with no wire changed: the
# fallback when the routed repair below cannot be routed.
if {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY) == 1} {
  puts "eco: ECO_SWAP_ONLY is set, so the routed repair is left out"
  set setup_ends 0
  set hold_ends 0
  set slew_pins 0
  set cap_pins 0
}

# Mend the rest with new and resized cells
# The routed cells are locked while the new and resized ones are legalized,
# and only nets that gained or lost a pin, or whose cells moved or changed,
# lose their wires and are routed again. An earlier version that let
# legalization move any cell left the detailed router 2.36 million
# violations. Changed nets are timed on placement estimates, the rest on the
# extracted parasitics.
if {$setup_ends > 0 || $hold_ends > 0 || $slew_pins > 0 || $cap_pins > 0} {
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins_before [$net getName] [net_pins $net]
  }

  # Route globally again, then repair inside an incremental global route
  # The global routes stored with a routed database no longer matched every
  # net (RSZ-0074), and without any the resizer crashed in the router's
  # callback on its first resize. A fresh global route gives the resizer
  # routes of its own for the nets it changes. The other nets keep their
  # extracted parasitics, read again over the estimates.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4 0.20
  set_global_routing_layer_adjustment M5 0.20
  set_global_routing_layer_adjustment M6 0.10
  set_global_routing_layer_adjustment M7 0.10
  global_route -congestion_iterations 50
  global_route -start_incremental
  estimate_parasitics -global_routing
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  # Buffer removal merges nets, which the incremental global route cannot
  # follow (GRT-0013), so it is left out.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal -verbose
  # The changed nets are timed on global-route estimates, which on the fourth
  # pass read fast-corner hold 14.5 ps better than the extracted wires did
  # (+6.0 against -8.5 ps), so hold is repaired with 10 ps to spare.
  # Setup keeps 10 ps too: in the sixth run, hold buffers that this repair
  # put on the trunk of ikey_key[15], ahead of its branch to the key compare,
  # left that compare 3.3 ps short at sign-off where the estimate read +0.7.
  repair_timing -hold -hold_margin 10 -setup_margin 10 -verbose

  # Legalize only the new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Keep a site free on each side of every new or resized cell
  # On the fourth pass the routed ECO's detailed route stopped with DRT-1231
  # on the scan enable pin of an unchanged flop, beside a new hold buffer
  # that legalization had put against it.
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
      lappend padded $inst
    }
  }
  # set_placement_padding takes timing instances only, so the placer's own
  # command is called with each database instance.
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  puts "eco: [llength $padded] new or resized cells padded by a site on each side"

  # Free every cell where the new ones find no room beside the locked cells
  # (DPL-0036 on the second pass's database, with 96 hold buffers left over).
  # The nets of every cell that moves are routed again below.
  if {[catch {detailed_placement} message]} {
    puts "eco: legalizing around the locked cells failed ($message), legalizing with every cell free"
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every changed net
  set changed_insts [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      dict set changed_insts $name 1
      incr added
    } elseif {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed_insts $name 1
    }
  }
  set rerouted 0
  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend changed_nets $name
      incr rerouted
    }
  }
  puts "eco: $added cells added and [expr {[dict size $changed_insts] - $added}] changed or moved, $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

  # Connect supplies of the new cells
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect

  # The changed nets are routed in detail by flow/eco_route.tcl, in a
  # session of its own: on the fourth pass's database, a second
  # detailed_route in the session whose first had stopped on DRT-1231 kept
  # 1,293 markers between untouched nets over twenty iterations.
  set route_db $::env(ROUTE_DB)
  report_slack mended
}

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_hold_$corner.rpt
}

if {[info exists route_db]} {
  write_db $route_db
  puts "eco: wrote $route_db for the detailed route of the changed nets"
} else {
  write_db $::env(OUT_DB)
  puts "eco: wrote $::env(OUT_DB), no wire changed"
}
