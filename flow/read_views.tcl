# Top-level read of the abstract and the timing models of one corner

set views $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set clocks $::env(VIEW_CLOCKS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the technology, the abstract and the late and early model of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/kse.lef
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
set model_dir [expr {[info exists ::env(MODEL_DIR)] ? $::env(MODEL_DIR) : $views}]
set model_name [expr {[info exists ::env(MODEL_NAME)] ? $::env(MODEL_NAME) : "kse_$corner"}]
set model $model_dir/${model_name}_max.lib
read_liberty -max $model
read_liberty -min $model_dir/${model_name}_min.lib

# Take the block's reference clock arrival from the model's comment
set file [open $model r]
set header [read $file 2000]
close $file
foreach clock {clk clk_cfg} {
  if {![regexp "reference clock arrival:\[^\"\]* $clock (\[0-9.\]+) ps" $header -> value]} {
    puts "read_views: ERROR: $model gives no reference arrival for $clock"
    exit 1
  }
  set arrival($clock) $value
}
puts "read_views: $model, reference clock arrival clk $arrival(clk) ps, clk_cfg $arrival(clk_cfg) ps"

# Write a top with one kse instance, every pin on a top port of its name
set master [[ord::get_db] findMaster kse]
if {$master eq "NULL"} {
  puts "read_views: ERROR: no kse in $views/kse.lef"
  exit 1
}
set directions [dict create]
set bits [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit {}
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  dict lappend bits $name {*}$bit
}
set top $out_dir/kse_top.v
set file [open $top w]
puts $file "module kse_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set indices [dict get $bits $name]
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  puts $file "  $direction $range$name;"
}
set connections {}
foreach name [dict keys $directions] {
  lappend connections ".$name\($name\)"
}
puts $file "  kse u_kse ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design kse_top
puts "read_views: linked kse_top with [llength [get_ports *]] ports on u_kse"

# Clocks at the block's periods
create_clock -name clk -period 1176 [get_ports clk]
create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 2 [get_ports clk_cfg]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 55 -from [get_clocks clk_cfg] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 28 -from [get_clocks clk_cfg] -to [get_clocks clk]

# Derate the top level as the block, but not the model
# The model's arcs already carry the block's derates.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */kse]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */kse]
sta::set_analysis_type_cmd on_chip_variation

# Hold scan shift off, as in the functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load the data ports as at the block's sign-off
# The clock ports get no driving cell, because the model's arcs and its
# reference arrival both start from a sharp edge at the clock pin.
set data_inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if {[get_full_name $port] ni {clk clk_cfg}} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 3 [all_outputs]

# Set the port budgets of the specification
# The budgets count from the reference register's clock arrival, and the
# model's arcs from its clock pin. With propagated clocks, a chip register
# outside therefore sees its edge that much after the clock pin, so each
# input arrives later by the arrival and each output is captured later by
# it. With ideal clocks the timer takes the model's clock tree path, which is
# that arrival, off each arc instead, and the budgets stand as they are.
set budgeted {}
proc budget {clock direction budget ports} {
  global arrival clocks budgeted
  set shift [expr {$clocks eq "propagated" ? $arrival($clock) : 0.0}]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $shift}] $ports
    set_input_delay -clock $clock -min [expr {$shift}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $shift}] $ports
    set_output_delay -clock $clock -min [expr {-$shift}] $ports
  }
  foreach port $ports {
    lappend budgeted [get_full_name $port]
  }
}
proc side {pattern direction} {
  return [get_ports -quiet $pattern -filter "direction == $direction"]
}
budget clk input 420 [side xts_* input]
budget clk output 450 [side xts_* output]
budget clk input 600 [side dram_* input]
budget clk output 620 [side dram_* output]
budget clk input 530 [side cmd_* input]
budget clk output 530 [side cmd_* output]
budget clk input 640 [side ikey_* input]
budget clk_cfg input 1000 [side cfg_* input]
budget clk_cfg output 1000 [side cfg_* output]
budget clk input 400 [get_ports -quiet {rst_n rst_por_n}]
budget clk_cfg input 1000 [get_ports -quiet rst_cfg_n]

# Give the scan ports their functional budgets, chain 15 on clk_cfg
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
budget clk input 580 $core_scan_in
budget clk output 580 $core_scan_out
budget clk_cfg input 1170 [get_ports {scan_in[15]}]
budget clk_cfg output 1170 [get_ports {scan_out[15]}]

# Refuse a port that has no budget
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {clk clk_cfg scan_en} && $name ni $budgeted} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "read_views: ERROR: [llength $missing] ports have no budget: [lrange $missing 0 9]"
  exit 1
}
puts "read_views: [llength $budgeted] ports budgeted, clocks $clocks"

# Write each port's worst setup and hold slack
set out_name [expr {[info exists ::env(OUT_NAME)] ? $::env(OUT_NAME) : "model_${corner}_$clocks"}]
set out [open $out_dir/$out_name.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk clk_cfg scan_en}} {
    continue
  }
  set pin [get_pins u_kse/$name]
  puts $out "$name\t[get_property $port direction]\t[get_property $pin slack_max]\t[get_property $pin slack_min]"
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $out_dir/${out_name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $out_dir/${out_name}_hold.rpt
report_worst_slack -max
report_worst_slack -min
