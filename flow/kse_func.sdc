# Teramo-KSE functional mode

# Times in ps and loads in fF, the units of the ASAP7 Liberty

# Propagate clocks once the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Core clock, 850 MHz
create_clock -name clk -period 1176 [get_ports clk]

# AXI4-Lite clock, divided by two outside the block with rising edges aligned.
# It is a generated clock of clk so that every path between the two is timed
# as synchronous, with one clk period.
create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 2 [get_ports clk_cfg]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add 20 ps between clk and clk_cfg in both directions. This is the largest
# skew allowed between the two clock ports, so a path across stays safe when
# clk_cfg reaches the block late or early from its own divider.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 55 -from [get_clocks clk_cfg] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 28 -from [get_clocks clk_cfg] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Give the SRAMs 10% because their Liberty has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x21]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x21]

# Hold scan shift off at sign-off, which sets SIGNOFF_MODE. The flow leaves
# scan_en free so that repair also fixes hold on the shift paths, and the
# shift mode times the chains and the scan enable tree with scan_en as a
# tester input.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port groups
set xts_inputs [get_ports xts_* -filter "direction == input"]
set xts_outputs [get_ports xts_* -filter "direction == output"]
set dram_inputs [get_ports dram_* -filter "direction == input"]
set dram_outputs [get_ports dram_* -filter "direction == output"]
set cmd_inputs [get_ports cmd_* -filter "direction == input"]
set cmd_outputs [get_ports cmd_* -filter "direction == output"]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set ikey_inputs [get_ports ikey_*]

# Drive and load at the boundary. A views run sets kse_no_driving_cell,
# because a timing model written with a driving cell counts its delay into
# every arc.
if {!([info exists ::kse_no_driving_cell] && $::kse_no_driving_cell) &&
    !([info exists ::env(KSE_NO_DRIVING_CELL)] && $::env(KSE_NO_DRIVING_CELL))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set cfg [at_mean_arrival clk_cfg]

# XTS port, west edge
set_input_delay {*}$core -max 420 $xts_inputs
set_input_delay {*}$core -min 0 $xts_inputs
set_output_delay {*}$core -max 450 $xts_outputs
set_output_delay {*}$core -min 0 $xts_outputs

# DRAM AXI4 manager, east edge
set_input_delay {*}$core -max 600 $dram_inputs
set_input_delay {*}$core -min 0 $dram_inputs
set_output_delay {*}$core -max 620 $dram_outputs
set_output_delay {*}$core -min 0 $dram_outputs

# Command port, south edge
set_input_delay {*}$core -max 530 $cmd_inputs
set_input_delay {*}$core -min 0 $cmd_inputs
set_output_delay {*}$core -max 530 $cmd_outputs
set_output_delay {*}$core -min 0 $cmd_outputs

# Internal key, north edge
set_input_delay {*}$core -max 640 $ikey_inputs
set_input_delay {*}$core -min 0 $ikey_inputs

# AXI4-Lite subordinate on clk_cfg, south edge
set_input_delay {*}$cfg -max 1000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 1000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs

# Resets come from the controller's reset flops on the same clocks. Give
# rst_n and rst_por_n 400 ps so that the engine's reset tree to every flop
# keeps about 700 ps, and rst_cfg_n the AXI4-Lite budget of its own clock.
set_input_delay {*}$core -max 400 [get_ports {rst_n rst_por_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_n rst_por_n}]
set_input_delay {*}$cfg -max 1000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg -min 0 [get_ports rst_cfg_n]

# Give scan_en half the period while it is free in the flow
set_input_delay {*}$core -max 580 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Give the scan_en tree eight capture periods in the flow. scan_en only
# changes at the 100 MHz shift rate, and 8 x 1176 ps stays within the 10 ns
# shift period. At one period, repair chained some 40 buffers through its
# 7,000 loads and still missed by 3.6 ns. The hold multicycle is counted in
# capture periods (-end) like the setup one, which puts the hold edge back on
# the launch edge for the clk flops and the clk_cfg flops alike; counted in
# launch periods it would sit 8,232 ps early for the clk_cfg flops and ask
# hold repair for 8 ns of delay. Sign-off holds scan_en at 0 in this mode
# and times the tree in the shift mode at 100 MHz, so it never reads these
# two lines.
if {!([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
  set_multicycle_path -setup -end 8 -from [get_ports scan_en]
  set_multicycle_path -hold -end 7 -from [get_ports scan_en]
}

# Give the scan lock's path into the same tree the same eight periods. The
# internal scan enable is scan_en AND NOT lock, and the lock changes only at
# the end of a power-on walk, where the tester holds scan_en low for 8 cycles
# after, or when it rises, and then scan_out is held low from that edge, so a
# partial shift is never observed. The testbench asserts the tester rule in
# every run. Sign-off times this path in shift mode, at 100 MHz.
if {!([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
  set scan_lock [get_cells *noscan_lock*]
  set scan_enable_mask [get_pins {u_scan_lock.u_enable_gate.u_and/Y}]
  if {[llength $scan_lock] != 1 || [llength $scan_enable_mask] != 1} {
    error "kse_func.sdc: expected one scan lock flop and one scan enable mask, found [llength $scan_lock] and [llength $scan_enable_mask]"
  }
  set_multicycle_path -setup -end 8 -from $scan_lock -through $scan_enable_mask
  set_multicycle_path -hold -end 7 -from $scan_lock -through $scan_enable_mask
}

# Scan ports. They carry nothing in this mode, but chain 15 holds the clk_cfg
# flops and the others the clk flops, so each pair gets its own clock and a
# half-period budget to keep every port constrained.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 580 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 580 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 1170 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max 1170 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]
