# Placement

set platform $::env(PLATFORM_DIR)
set sdc $::env(SDC_FUNC)
set in_db $::env(IN_DB)
set out_db $::env(OUT_DB)
set out_def $::env(OUT_DEF)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count 4

# Read the swapped database
read_db $in_db

# Read the slow corner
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
# their cells lowers the local density by about a quarter, which leaves M2 to M4 for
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
# The buffers of the timing-driven repair are dropped, because until the stitch scan_en
# also stands in for every SI pin and gets a buffer chain that the real tree cannot undo.
set_global_routing_layer_adjustment M2-M7 0.25
global_placement -timing_driven -routability_driven -density 0.62 -keep_resize_below_overflow 0

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Add the spare clusters and fix the metal revision tie pairs
source flow/spares.tcl

# Buffer ports
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Give the reset-gated port outputs their own branch of the engine reset
# The XTS and command readies and valids are gated with the engine reset
# (rst_n AND rst_por_n, one kept AND cell) right at the port, so they are low
# in the first cycle of a reset.
# Left on the main reset net, these gates sit at the far end of a tree of about
# 7,700 loads and missed their budget by up to 390 ps. Each reset input of those
# gates is moved to a buffer or an inverter fed straight from the AND cell,
# keeping the polarity of the buffers and inverters that synthesis put in between.
proc port_behind {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set reset_gate ""
foreach inst [$block getInsts] {
  if {[string match AND2* [[$inst getMaster] getName]]} {
    set inputs [lsort [list [port_behind [[$inst findITerm A] getNet]] [port_behind [[$inst findITerm B] getNet]]]]
    if {$inputs eq {rst_n rst_por_n}} {
      set reset_gate $inst
    }
  }
}
if {$reset_gate eq ""} {
  puts "place: ERROR: found no AND cell of rst_n and rst_por_n"
  exit 1
}
set reset_net [[$reset_gate findITerm Y] getNet]

# Give the AND cell an input buffer of its own from each port
# In release 1.0 the input buffer of rst_por_n also drove the clear of the
# 704 secret flops, and behind it the port gates missed their budget by 270
# ps at the placement estimate. Wired straight to the ports, the AND cell
# failed sign-off's check for a buffer between each port and its logic, so a
# port whose input buffer has other loads gets a second buffer for the AND
# cell.
lassign [$reset_gate getLocation] gate_x gate_y
foreach pin {A B} {
  set iterm [$reset_gate findITerm $pin]
  set feed [$iterm getNet]
  set port_name [port_behind $feed]
  if {[llength [$feed getITerms]] <= 2} {
    puts "place: $port_name reaches the reset AND cell through its own input buffer"
    continue
  }
  set port_net [[$block findBTerm $port_name] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] reset_gate_input_$pin]
  set buffer_net [odb::dbNet_create $block reset_gate_input_net_$pin]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffer_net
  $iterm disconnect
  $iterm connect $buffer_net
  $buffer setLocation $gate_x $gate_y
  $buffer setPlacementStatus PLACED
  puts "place: $port_name reaches the reset AND cell through a buffer of its own"
}

proc reset_trace {iterm reset_net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    if {$net eq $reset_net} {
      return [list $parity]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    if {[string match INV* $master]} {
      set parity [expr {1 - $parity}]
    }
    set iterm [[$driver getInst] findITerm A]
  }
  return {}
}

set branch_nets {}
foreach {parity master_name} {0 BUFx4_ASAP7_75t_L 1 INVx3_ASAP7_75t_L} {
  set branch_inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] rst_n_port_branch_$parity]
  set branch_net [odb::dbNet_create $block rst_n_port_branch_net_$parity]
  [$branch_inst findITerm A] connect $reset_net
  [$branch_inst findITerm Y] connect $branch_net
  $branch_inst setLocation $gate_x [expr {$gate_y + 1000}]
  $branch_inst setPlacementStatus PLACED
  lappend branch_nets $branch_net
}
set moved 0
foreach port_name {xts_req_ready xts_rsp_valid cmd_ready cmd_rsp_valid} {
  set iterm ""
  foreach candidate [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set iterm $candidate
    }
  }
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set trace [reset_trace $input $reset_net]
      if {[llength $trace]} {
        $input disconnect
        $input connect [lindex $branch_nets [lindex $trace 0]]
        incr moved
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach candidate [[$input getNet] getITerms] {
          if {[$candidate isOutputSignal]} {
            set next $candidate
          }
        }
      }
    }
    set iterm $next
  }
}
if {$moved < 4} {
  puts "place: ERROR: only $moved reset-gated port inputs found"
  exit 1
}
puts "place: engine reset branch drives $moved port gate inputs"

# Give every tie load a tie cell of its own, since repair leaves tie nets alone
# The spares' tie-low cells and the metal revision tie pairs are dont_touch,
# which repair_tie_fanout honours, so they keep their cells and nets.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Build fanout trees on the wide nets
# Gain buffering runs on nets of more than 64 loads only (scan_en above all), with the
# others held. Slew repair alone chained about 600 buffers on scan_en, 1.3 ns end to
# end, and gain buffering on every net added 10,000 buffers and 5% utilization.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [llength [$net getITerms]] <= 64} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design -buffer_gain 4
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Repair slew, capacitance and fanout
repair_design

# Legalize with the padding kept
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
