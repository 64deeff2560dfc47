# Timing ECO

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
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
puts "eco: $setup_ends setup and $hold_ends hold endpoints violate"
if {$setup_ends == 0 && $hold_ends == 0} {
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
# swaps are made here, path by path. Hold misses are left to the margins of
# the routing stage, since mending them needs new cells.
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

for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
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
puts "eco: $setup_ends setup and $hold_ends hold endpoints still violate"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_hold_$corner.rpt
}

write_db $::env(OUT_DB)
puts "eco: wrote $::env(OUT_DB)"
