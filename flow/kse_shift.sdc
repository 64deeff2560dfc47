# Teramo-KSE scan shift mode

# Times in ps and loads in fF, the units of the ASAP7 Liberty

# Propagate clocks once the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Both clock ports run at 100 MHz from the tester
create_clock -name clk -period 10000 [get_ports clk]

# Keep clk_cfg a generated clock of clk, as in the functional mode, so that
# both clocks stay one related pair while the tester drives them in phase.
create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 1 [get_ports clk_cfg]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock uncertainty, with the clock-port skew added between the two clocks
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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

# Drive and load at the boundary, left out for a views run
if {!([info exists ::kse_no_driving_cell] && $::kse_no_driving_cell) &&
    !([info exists ::env(KSE_NO_DRIVING_CELL)] && $::env(KSE_NO_DRIVING_CELL))} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set cfg [at_mean_arrival clk_cfg]

# Scan chains. Chain 15 holds the clk_cfg flops and chains 0 to 14 the clk
# flops. The tester gets 2 ns of the 10 ns period at each end.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 2000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$cfg -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]

# Time scan_en as a tester input, like the chain ports. The tester changes
# it only between shift and capture cycles, so the scan enable tree, and the
# lock's path into it through the mask, must reach every scan enable and
# clock-gate test enable within one 10 ns period less the tester's 2 ns.
# No case analysis holds it, so this mode times the chains and the tree on
# the final layout, and the functional paths at 100 MHz beside them.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Functional ports get the same relaxed 2 ns. In this mode they only reach
# the SRAM pins and the outputs, and a false path would drop their hold check.
set core_inputs [get_ports * -filter "direction == input && name !~ clk* && name !~ scan_* && name !~ cfg_* && name != rst_cfg_n"]
set core_outputs [get_ports * -filter "direction == output && name !~ scan_* && name !~ cfg_*"]
set cfg_inputs [get_ports {cfg_* rst_cfg_n} -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$cfg -max 2000 $cfg_inputs
set_input_delay {*}$cfg -min 0 $cfg_inputs
set_output_delay {*}$cfg -max 2000 $cfg_outputs
set_output_delay {*}$cfg -min 0 $cfg_outputs
