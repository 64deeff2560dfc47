# Routing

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

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "route: %s %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Route on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve routing capacity by layer
# M2 carries the doubled rails and most pin access, so half of it is held back.
# The grid already blocks a quarter of M6 and M7, which the router counts on
# its own, so those two keep most of what is left for the key bus and the
# crypto cones.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# Route globally
# The router stops with an error if overflow remains after its congestion
# iterations, and the stage then fails.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -verbose
puts "route: global route done"

# Time on global-route parasitics
estimate_parasitics -global_routing
report_slack global

# Repair inside an incremental global route
# Each repair runs with the incremental global route open, so the resizer
# times every net it changes on a route of its own, as the ECO does, and
# legalization follows before the routes are closed. In the sixth run the
# repairs ran on estimates with the routes closed, and each legalization and
# incremental route after them moved setup a long way: from +40.2 ps after
# setup repair to -72.4 ps after the hold buffers, and from 4 endpoints
# under the second setup repair's 20 ps margin to -49.3 ps (TNS -566 ps).
proc repair_step {label script} {
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  global_route -end_incremental -congestion_report_file $::report_dir/route_congestion_$label.rpt
  estimate_parasitics -global_routing
  report_slack $label
}

# Repair design rules
# Slew and capacitance keep a 20% margin, because detailed routing and
# extraction came out longer than the global route on the long nets, and a
# routed net can only be mended by swapping flavours.
repair_step design {
  repair_design -slew_margin 20 -cap_margin 20
}

# Repair setup and hold
# The setup margin covers what detailed routing and extraction took in the
# first full pass, where setup fell from -12 ps at global route to -62 ps.
# Hold fell from +9 ps to -13 ps at the fast corner there, but only on four
# endpoints. A hold margin of 25 ps failed 7,967 endpoints at global route,
# and repair had cut their total only from -3,100 to -2,630 ps after 2,000
# iterations, so hold keeps 10 ps and leaves setup 20 ps of its margin.
# Buffer removal merges nets, which the incremental global route cannot
# follow (GRT-0013), so it is left out.
repair_step setup {
  repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal -verbose
}
repair_step repaired {
  repair_timing -hold -hold_margin 10 -setup_margin 20 -verbose
}

# Mend what legalizing the hold buffers broke
# In the second full pass, legalization after hold repair moved 806 cells
# more than 5 um, and the rerouted nets took setup from +41 to -439 ps with
# slews up to 1.3 ns. Design rules and setup are repaired once more on the
# new routes, with a smaller margin, and hold is touched up without setup
# margin.
repair_step mended {
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/route_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/route_hold_$corner.rpt
}
check_placement -verbose

# Check antennas
# ASAP7 has no antenna rules and no diode cell, so the check finds nothing,
# and only jumpers could mend a net if a rule were ever added.
set antenna_nets [check_antennas -report_file $report_dir/route_antennas_global.rpt]
puts "route: $antenna_nets antenna nets after global route"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -iterations 3
}

# Connect supplies of the new buffers
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Save the repaired, globally routed database
# Detailed routing is most of the stage, and a failure there would otherwise
# cost the half hour of repair ahead of it.
write_db [file rootname $::env(OUT_DB)]_global.odb

# Route in detail
set drc_file $report_dir/route_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -output_maze $report_dir/route_maze.log \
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
puts "route: detailed route left $markers DRC markers"

# Check antennas on the final wires
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "route: $antenna_nets antenna nets after detailed route"

write_db $::env(OUT_DB)
puts "route: wrote $::env(OUT_DB)"
