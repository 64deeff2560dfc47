# Placement

set platform $::env(PLATFORM_DIR)
set sdc $::env(SDC_FUNC)
set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set out_def $::env(OUT_DEF)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count 4

# Read the swapped database and the slow corner
read_db $in_db
# The cell libraries go first because the first Liberty sets the units (ps, fF)
# that the SDC and the layer RC are read in, and the SRAM views use ns and pF.
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x21} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Pad the crypto cones
# The S-box and GHASH XOR trees are the fan-in of the AES and GHASH flops, found by the
# unit names that survive in the flat flop names. One site of padding on each side of
# their cells lowers the local density to about two thirds, which leaves M2 to M4 for
# their own wires under the M6 and M7 grid.
set cone_ends {}
foreach pin [get_pins -hierarchical -quiet */D] {
  if {[regexp -nocase {aes|ghash} [get_full_name $pin]]} {
    lappend cone_ends $pin
  }
}
set cone_cells {}
if {[llength $cone_ends]} {
  set starts [dict create]
  foreach cell [get_fanin -to $cone_ends -flat -only_cells -startpoints_only] {
    dict set starts [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $cone_ends -flat -only_cells] {
    if {![dict exists $starts [get_full_name $cell]]} {
      lappend cone_cells $cell
    }
  }
}
puts "place: crypto cones end at [llength $cone_ends] flops and hold [llength $cone_cells] cells"
if {[llength $cone_cells] == 0} {
  puts "place: ERROR: found no S-box or GHASH cone by name"
  exit 1
}
set_placement_padding -instances $cone_cells -left 1 -right 1

# Place globally, driven by timing and routability
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 0 -pad_right 0

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
set_placement_padding -instances $cone_cells -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: legal placement"

# Report timing at the slow corner
estimate_parasitics -placement
report_wns > $report_dir/place_wns.rpt
report_tns > $report_dir/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.rpt
report_wns
report_tns

# Connect supplies of the new flops and buffers
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Count cells and utilization
set core_box [$block getCoreArea]
set core_um2 [expr {double([$core_box dx]) * [$core_box dy] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
}
puts [format "place: %d instances, utilization %.2f%%" [llength [$block getInsts]] [expr {100.0 * $cell_area / $core_um2}]]

write_db $out_db
write_def $out_def
