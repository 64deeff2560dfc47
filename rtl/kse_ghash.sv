// GHASH digit-serial multiplier

module kse_ghash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         por_clear,
  input  logic         hash_key_load,
  input  logic [127:0] hash_key,
  input  logic         start,
  input  logic         aad,
  input  logic [127:0] block,
  output logic         ready,
  output logic         idle,
  output logic [127:0] result
);

  // The digit must be a power of two up to 16 for the AAD shortcut and the tree.
  localparam int DIGIT       = kse_pkg::GHASH_DIGIT;
  localparam int STEPS       = 128 / DIGIT;
  localparam int AAD_STEPS   = 16 / DIGIT;
  localparam int COUNT_WIDTH = $clog2(STEPS);

  // Vectors are held with bit i as the coefficient of x^i, the reverse of
  // the GCM bit order, so that a multiply by x is a left shift.
  function automatic logic [127:0] reflect(input logic [127:0] value);
    logic [127:0] reflected;
    for (int i = 0; i < 128; i++) begin
      reflected[i] = value[127 - i];
    end
    return reflected;
  endfunction

  // Fold bits shifted past x^127 back with x^128 = x^7 + x^2 + x + 1.
  function automatic logic [127:0] fold(input logic [127:0] overflow);
    return (overflow ^ (overflow << 1)) ^ ((overflow << 2) ^ (overflow << 7));
  endfunction

  logic                   busy_q;
  logic                   first_q;
  logic                   last_q;
  logic [COUNT_WIDTH-1:0] step_q;
  logic [COUNT_WIDTH-1:0] step_d;

  logic [127:0] secret_hash_key_q;
  logic [127:0] operand_q;
  logic [127:0] accumulator_q;
  logic         hash_key_clk;
  logic         datapath_clk;

  logic [127:0] hash_key_power [DIGIT];
  logic [127:0] tree [1:2*DIGIT-1];
  logic [127:0] accumulator_shifted;
  logic [127:0] product;
  logic [127:0] chain;
  logic [127:0] block_reflected;
  logic [127:0] operand_d;
  logic [127:0] accumulator_d;

  assign ready  = !busy_q || last_q;
  assign idle   = !busy_q;
  assign result = reflect(accumulator_q);

  // Hold the hash key
  kse_clock_gate_secret u_secret_hash_key_gate (
    .clk       (clk),
    .por_clear (por_clear),
    .enable    (hash_key_load),
    .scan_en   (scan_en),
    .gated_clk (hash_key_clk)
  );

  always_ff @(posedge hash_key_clk) begin
    secret_hash_key_q <= por_clear ? 128'd0 : reflect(hash_key);
  end

  // Count digit steps
  // The AAD block carries only the 16-bit index, so its multiply runs the
  // last AAD_STEPS steps with the index placed in the top digits.
  always_comb begin
    if (!start) begin
      step_d = step_q + 1'b1;
    end else if (aad) begin
      step_d = COUNT_WIDTH'(STEPS - AAD_STEPS);
    end else begin
      step_d = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q  <= 1'b0;
      first_q <= 1'b0;
      last_q  <= 1'b0;
      step_q  <= '0;
    end else if (start || (busy_q && !last_q)) begin
      busy_q  <= 1'b1;
      first_q <= start;
      last_q  <= step_d == COUNT_WIDTH'(STEPS - 1);
      step_q  <= step_d;
    end else begin
      busy_q  <= 1'b0;
      first_q <= 1'b0;
      last_q  <= 1'b0;
    end
  end

  // Form the key multiples H * x^k
  for (genvar k = 0; k < DIGIT; k++) begin : g_hash_key_power
    assign hash_key_power[k] = (secret_hash_key_q << k) ^ fold(secret_hash_key_q >> (128 - k));
  end

  // Select them by the top operand digit
  for (genvar k = 0; k < DIGIT; k++) begin : g_partial
    assign tree[DIGIT + k] = operand_q[128 - DIGIT + k] ? hash_key_power[k] : '0;
  end

  // Sum the partial products in a balanced tree
  for (genvar node = 1; node < DIGIT; node++) begin : g_tree
    assign tree[node] = tree[2*node] ^ tree[2*node + 1];
  end

  // Shift the accumulator by one digit
  // The first step of a multiply ignores the accumulator, so a start never
  // has to clear it and the multiply result stays until the next start.
  assign accumulator_shifted = (accumulator_q << DIGIT) ^ fold(accumulator_q >> (128 - DIGIT));
  assign product             = (first_q ? '0 : accumulator_shifted) ^ tree[1];

  // Chain the next block
  // A block that starts in the last step takes the product before it is
  // registered, so multiplies run back to back.
  assign chain           = busy_q ? product : accumulator_q;
  assign block_reflected = reflect(block);

  always_comb begin
    if (busy_q && !last_q) begin
      operand_d = operand_q << DIGIT;
    end else if (aad) begin
      operand_d = {block_reflected[15:0], 112'h0};
    end else begin
      operand_d = block_reflected ^ chain;
    end
  end

  assign accumulator_d = product;

  kse_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (start | busy_q),
    .scan_en   (scan_en | por_clear),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (por_clear) begin
      operand_q     <= '0;
      accumulator_q <= '0;
    end else begin
      operand_q     <= operand_d;
      accumulator_q <= accumulator_d;
    end
  end

endmodule
