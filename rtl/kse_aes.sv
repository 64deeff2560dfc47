// AES-256 encryption core

module kse_aes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         por_clear,
  input  logic [255:0] key,
  input  logic         start,
  input  logic [127:0] block_in,
  output logic         done,
  output logic [127:0] block_out
);

  localparam int LAST_ROUND = 14;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    return {xtime(a0 ^ a1) ^ a1 ^ (a2 ^ a3),
            xtime(a1 ^ a2) ^ a2 ^ (a3 ^ a0),
            xtime(a2 ^ a3) ^ a3 ^ (a0 ^ a1),
            xtime(a3 ^ a0) ^ a0 ^ (a1 ^ a2)};
  endfunction

  function automatic logic [7:0] round_constant(input logic [3:0] round);
    case (round)
      4'd1:    return 8'h01;
      4'd3:    return 8'h02;
      4'd5:    return 8'h04;
      4'd7:    return 8'h08;
      4'd9:    return 8'h10;
      4'd11:   return 8'h20;
      default: return 8'h40;
    endcase
  endfunction

  logic [3:0]   round_q;
  logic         busy_q;
  logic         last_round_q;
  logic         done_q;
  logic [127:0] state_q;
  logic [255:0] secret_round_key_q;
  logic         state_clk;
  logic         round_key_clk;

  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_out;
  logic [127:0] state_d;

  logic [31:0]  key_word_substituted;
  logic [31:0]  key_word_mixed;
  logic [127:0] next_round_key;
  logic [255:0] round_key_d;

  assign done      = done_q;
  assign block_out = state_q;

  // Count rounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_q      <= 4'd0;
      busy_q       <= 1'b0;
      last_round_q <= 1'b0;
      done_q       <= 1'b0;
    end else if (start) begin
      round_q      <= 4'd1;
      busy_q       <= 1'b1;
      last_round_q <= 1'b0;
      done_q       <= 1'b0;
    end else if (last_round_q) begin
      round_q      <= 4'd0;
      busy_q       <= 1'b0;
      last_round_q <= 1'b0;
      done_q       <= 1'b1;
    end else if (busy_q) begin
      round_q      <= round_q + 4'd1;
      last_round_q <= round_q == 4'(LAST_ROUND - 1);
    end
  end

  // Substitute bytes
  for (genvar i = 0; i < 16; i++) begin : g_state_sbox
    kse_aes_sbox u_sbox (
      .data_in  (state_q[8*i +: 8]),
      .data_out (substituted[8*i +: 8])
    );
  end

  // Shift rows
  for (genvar column = 0; column < 4; column++) begin : g_shift_rows
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign shifted[127 - 8*(4*column + row) -: 8] = substituted[127 - 8*(4*((column + row) % 4) + row) -: 8];
    end
  end

  // Mix columns
  for (genvar column = 0; column < 4; column++) begin : g_mix_columns
    assign mixed[127 - 32*column -: 32] = mix_column(shifted[127 - 32*column -: 32]);
  end

  // Add round key
  // The load path is selected by busy_q rather than start, because start is
  // a late handshake term and the clock gate already holds an idle state.
  assign round_out = (last_round_q ? shifted : mixed) ^ secret_round_key_q[127:0];
  assign state_d   = busy_q ? round_out : block_in ^ key[255:128];

  kse_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (start | busy_q),
    .scan_en   (scan_en | por_clear),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (por_clear) begin
      state_q <= '0;
    end else begin
      state_q <= state_d;
    end
  end

  // Expand the key one round ahead
  // Before round r the register holds round keys r - 1 and r. Round r uses
  // the lower half and derives round key r + 1 from words 4r - 4 .. 4r + 3,
  // so a new block loads the cipher key as it is.
  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    kse_aes_sbox u_sbox (
      .data_in  (secret_round_key_q[8*i +: 8]),
      .data_out (key_word_substituted[8*i +: 8])
    );
  end

  always_comb begin
    if (round_q[0]) begin
      key_word_mixed = {key_word_substituted[23:16] ^ round_constant(round_q), key_word_substituted[15:0], key_word_substituted[31:24]};
    end else begin
      key_word_mixed = key_word_substituted;
    end
  end

  assign next_round_key[127:96] = secret_round_key_q[255:224] ^ key_word_mixed;
  assign next_round_key[95:64]  = (secret_round_key_q[255:224] ^ secret_round_key_q[223:192]) ^ key_word_mixed;
  assign next_round_key[63:32]  = (secret_round_key_q[255:224] ^ secret_round_key_q[223:192] ^ secret_round_key_q[191:160]) ^ key_word_mixed;
  assign next_round_key[31:0]   = ((secret_round_key_q[255:224] ^ secret_round_key_q[223:192]) ^ (secret_round_key_q[191:160] ^ secret_round_key_q[159:128])) ^ key_word_mixed;

  assign round_key_d = busy_q ? {secret_round_key_q[127:0], next_round_key} : key;

  kse_clock_gate_secret u_secret_round_key_gate (
    .clk       (clk),
    .por_clear (por_clear),
    .enable    (start | busy_q),
    .scan_en   (scan_en),
    .gated_clk (round_key_clk)
  );

  always_ff @(posedge round_key_clk) begin
    secret_round_key_q <= por_clear ? 256'd0 : round_key_d;
  end

endmodule
