# Block-level read of the written netlist, SPEF and SDC

set views $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set out_dir $::env(OUT_DIR)
set out_name $::env(OUT_NAME)
file mkdir $out_dir

# Read the cells and macros of one corner
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x21} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the netlist and its parasitics
set netlist [expr {[info exists ::env(VIEW_NETLIST)] ? $::env(VIEW_NETLIST) : "$views/kse.v"}]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$views/kse.spef"}]
read_verilog $netlist
link_design kse
read_spef $spef

# Read the constraints between markers, so that every message of theirs is seen
puts "read_views_sdc: begin $sdc"
read_sdc $sdc
puts "read_views_sdc: end $sdc"

# Time as sign-off does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Report the clocks and the constraints that the timer finds wanting
report_clock_properties
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Write each port's worst setup and hold slack
# A port that the netlist leaves unconnected gets no figure, because the
# timer's slack property is not defined there.
set out [open $out_dir/$out_name.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk clk_cfg scan_en}} {
    continue
  }
  set net [get_nets -quiet [list $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    puts $out "$name\t[get_property $port direction]\tINF\tINF"
    continue
  }
  puts $out "$name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out_dir/${out_name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $out_dir/${out_name}_hold.rpt
report_worst_slack -max
report_worst_slack -min
