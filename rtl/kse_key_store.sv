// Key store

module kse_key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         por_clear,

  input  logic         walk_keys,
  input  logic         walk_read,
  input  logic [7:0]   walk_row,

  input  logic         access_read,
  input  logic [3:0]   access_write,
  input  logic [7:0]   access_address,
  input  logic [127:0] write_data,

  input  logic         s4_capture,
  input  logic         s4_read,
  output logic [511:0] s5_key
);

  // Clear every row in the power-on walk, then read once
  // The read in the cycle after the walk replaces each macro's output, which
  // can keep the last key read through all the writes. No access reaches
  // the key SRAMs in that cycle, and every row is zero.
  logic [7:0]   sram_address;
  logic [127:0] sram_data;

  assign sram_address = walk_keys ? walk_row : access_address;
  assign sram_data = walk_keys ? 128'd0 : write_data;

  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_stripe
    logic         chip_enable;
    logic         write_enable;
    logic [127:0] read_data;
    logic         key_clk;
    logic [127:0] key_q;

    assign write_enable = walk_keys | access_write[stripe];
    assign chip_enable = (rst_n & (access_read | write_enable)) | walk_read;

    kse_key_sram u_key_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (sram_address),
      .write_data   (sram_data),
      .read_data    (read_data)
    );

    // S5 key register at the pin face
    kse_clock_gate u_key_gate (
      .clk       (clk),
      .enable    (s4_capture),
      .scan_en   (scan_en | por_clear),
      .gated_clk (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (por_clear) begin
        key_q <= '0;
      end else begin
        key_q <= s4_read ? read_data : 128'd0;
      end
    end

    assign s5_key[128*stripe +: 128] = key_q;
  end

endmodule
