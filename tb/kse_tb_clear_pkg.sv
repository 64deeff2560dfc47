// Power-on clear checker flags

// Cycle flags from the testbench, set at each falling clk edge for the cycle
// in progress, and what the checkers found
package kse_tb_clear_pkg;

  bit cleared_cycle = 1'b0;
  bit quiet_cycle = 1'b0;
  bit reset_first_edge = 1'b0;
  bit shifting = 1'b0;

  int unsigned bound = 0;
  int unsigned checks = 0;
  int unsigned failures = 0;
  int unsigned shift_loads = 0;
  bit          held_at_reset [string];
  bit          busy_at_reset [string];

endpackage
