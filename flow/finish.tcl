# Finishing

set platform $::env(PLATFORM_DIR)
set report_dir $::env(REPORT_DIR)
set out $::env(OUT_PREFIX)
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
source $platform/setRC.tcl

# Fill every row
# Plain fillers only, because decap cells placed after routing can break
# spacing to the signal wires on M1.
set fillers {}
foreach vt {L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Write the database, DEF and netlist
# They go out ahead of extraction, which drops the router's patches.
write_db $out.odb
write_def $out.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out.v
puts "finish: wrote $out.odb, $out.def and $out.v"

# Extract with the seven-layer rules
# The kit has one set of rules, so both corners read the same SPEF, each
# under its own corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out.spef
}
puts "finish: extracted $out.spef"

# Read the constraints on the extracted parasitics, so that the port budgets
# take the same reference register as sign-off does
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Report timing on extracted parasitics
foreach corner {slow fast} {
  puts [format "finish: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_drv.rpt

# Report the worst register clock pin slew
# The slow corner bounds the typical one, at which sign-off holds it to 60 ps.
foreach clock {clk clk_cfg} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "finish: %s worst register clock slew %.1f ps at %s" $clock $worst $worst_pin]
}
# report_clock_skew is left out: on the release 2.0 database it stopped
# OpenROAD 26Q2 on an assertion in ClkSkews::reportClkSkew, and the flow's
# own clock reports above stand in for it.
report_clock_latency > $report_dir/final_latency.rpt
report_design_area
