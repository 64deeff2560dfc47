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
# A SPEF given in ECO_SPEF (sign-off's own, for one) is read for both corners.
# Otherwise the routed database is extracted here with the seven-layer rules.
set spef $report_dir/eco_before.spef
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
  set spef $::env(ECO_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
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

# Record each instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair the violating endpoints
# Parasitics of the routed nets come from the SPEF, and the router's own
# estimate stands in for new nets until they are routed. Slew repair goes
# first, because a long net left at 700 ps of slew after routing was the
# worst setup path.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# Count the nets whose pins changed or moved
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
if {[info exists touched_nets]} {
  set touched [dict size $touched_nets]
}
report_slack repaired
puts "eco: $touched nets have pins that changed or moved"

# Destroy the wires of every signal net
# The detailed router in this OpenROAD routes every net again from its guide,
# whether or not the net kept its wires. With the old wires left in place it
# read 2.36 million violations in its first pass and did not converge. With
# every signal wire destroyed it routes from the guides alone, which the
# incremental global route below updates for the touched nets and keeps for
# the rest.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: destroyed the wires of $destroyed signal nets"

# Route the touched nets globally, then every net in detail
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set drc_file $report_dir/eco_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -drc_report_iter_step 5 \
  -verbose 1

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
puts "eco: detailed route left $markers DRC markers"

# Time the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/eco_after.spef
}
report_slack after
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
puts "eco: $antenna_nets antenna nets after detailed route"

write_db $::env(OUT_DB)
puts "eco: wrote $::env(OUT_DB)"
