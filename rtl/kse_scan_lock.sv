// Scan lock

module kse_scan_lock (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        rst_por_n,
  input  logic        scan_en,
  input  logic        ikey_valid,
  input  logic        cmd_valid,
  input  logic        dram_rvalid,
  input  logic        walk_read,
  input  logic [15:0] scan_tail,
  output logic        scan_en_internal,
  output logic        scan_used,
  output logic        por_clear,
  output logic        walk_read_keys,
  output logic [15:0] scan_out
);

  // Every flop of this unit is kept off the chains
  logic noscan_lock_q;
  logic noscan_relock_q;
  logic noscan_scan_used_q;
  logic noscan_cfg_lock_q;
  logic noscan_por_q;
  logic key_input;

  // Set the lock on every input that can bring key material in
  // The inputs are taken at the port, so the edge that first captures a key
  // anywhere in the block also sets the lock.
  assign key_input = ikey_valid | cmd_valid | dram_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_por_n) begin
      noscan_lock_q      <= 1'b1;
      noscan_relock_q    <= 1'b0;
      noscan_scan_used_q <= 1'b0;
    end else begin
      noscan_lock_q      <= key_input | (noscan_lock_q & ~(walk_read & ~noscan_relock_q));
      noscan_relock_q    <= noscan_relock_q | key_input;
      noscan_scan_used_q <= noscan_scan_used_q | (scan_en & ~noscan_lock_q);
    end
  end

  // Copy the lock onto clk_cfg for chain 15
  always_ff @(posedge clk_cfg) begin
    noscan_cfg_lock_q <= noscan_lock_q;
  end

  assign scan_used = noscan_scan_used_q;

  // The walk's read reaches the key SRAMs only while the lock is set
  // The walk flag is a scan flop, so once the lock has cleared a shift can
  // make walk_read pulse. With the tester's rst_n held low no other access
  // reaches the key SRAMs in a shift, and this keeps the walk's read from
  // doing so either. The lock is set from the first edge that samples
  // rst_por_n low until the edge of the read, so the read itself always
  // passes.
  assign walk_read_keys = walk_read & noscan_lock_q;

  // Register the power-on reset for the data register clears
  // The clears take this copy rather than the port, whose input budget the
  // control flops already use up. It stays off the chains, so no shift can
  // hold a clear off, and it lags rst_por_n by one cycle.
  always_ff @(posedge clk) begin
    noscan_por_q <= rst_por_n;
  end

  assign por_clear = ~noscan_por_q;

  // Mask the scan enable
  kse_fixed_and u_enable_gate (
    .a (scan_en),
    .b (~noscan_lock_q),
    .y (scan_en_internal)
  );

  // Mask the chain outputs
  for (genvar chain = 0; chain < 16; chain++) begin : g_out
    logic open;

    assign open = chain == 15 ? ~noscan_cfg_lock_q : ~noscan_lock_q;

    kse_fixed_and u_out_gate (
      .a (scan_tail[chain]),
      .b (open),
      .y (scan_out[chain])
    );
  end

endmodule
