// AES-256-GCM seal and open

module kse_gcm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         por_clear,
  input  logic         power_walk,
  input  logic         scan_used,
  input  logic         ikey_valid,
  input  logic [255:0] ikey_key,
  output logic         key_ready,
  output logic         key_ready_next,
  output logic         key_changed,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic         op_open,
  input  logic [63:0]  op_nonce,
  input  logic [15:0]  op_index,
  input  logic [127:0] op_tag,
  input  logic [511:0] op_data,
  output logic         blk_valid,
  output logic [1:0]   blk_num,
  output logic [127:0] blk_data,
  output logic         done_valid,
  output logic [127:0] done_tag,
  output logic         done_tag_ok
);

  localparam logic [127:0] LENGTH_BLOCK = {64'd16, 64'd512};

  logic         key_taken_q;
  logic         key_take_q;
  logic [15:0]  key_differs_q;
  logic         key_changed_q;
  logic         hash_start_q;
  logic         hash_busy_q;
  logic         key_ready_q;
  logic [255:0] secret_key_q;
  logic         key_clk;
  logic         key_take;
  logic         hash_key_load;

  logic         op_busy_q;
  logic         open_q;
  logic [63:0]  nonce_q;
  logic [2:0]   aes_block_q;
  logic         length_started_q;
  logic         nonce_clk;
  logic         op_accept;
  logic         block_step;
  logic         length_step;
  logic         op_finish;

  logic         aes_start;
  logic [127:0] aes_block_in;
  logic         aes_done;
  logic [127:0] aes_block_out;
  logic [31:0]  next_counter;

  logic         ghash_start;
  logic [127:0] ghash_block;
  logic         ghash_ready;
  logic         ghash_idle;
  logic [127:0] ghash_result;
  logic [127:0] data_block;

  // Take the internal key once per reset
  // None is taken in the power-on walk, nor after a scan until the next
  // power-on reset.
  assign key_take = rst_n && ikey_valid && !key_taken_q && !power_walk && !scan_used;

  kse_clock_gate_secret u_secret_key_gate (
    .clk       (clk),
    .por_clear (por_clear),
    .enable    (key_take),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    secret_key_q <= por_clear ? 256'd0 : ikey_key;
  end

  // Compute H = E(K, 0) after the key is taken
  // Hold the hash key during reset, for the same reason as the nonce gate
  assign hash_key_load = rst_n && hash_busy_q && !hash_start_q && aes_done;

  // Compare the port with the held key in 16-bit groups
  // The groups are registered and ORed in the cycle after a take, because
  // the 256-bit compare from the port in one cycle left little slack. They
  // load only while ikey_valid is high, so the edge that first brings key
  // information into them also sets the scan lock, and a take always loads
  // them. The case inequality lets a four-state simulation that starts from
  // an unknown key register report a change instead of an unknown.
  always_ff @(posedge clk) begin
    if (por_clear) begin
      key_differs_q <= '0;
    end else if (ikey_valid) begin
      for (int group = 0; group < 16; group++) begin
        key_differs_q[group] <= ikey_key[16*group +: 16] !== secret_key_q[16*group +: 16];
      end
    end
  end

  // Track the key and H
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_taken_q   <= 1'b0;
      key_take_q    <= 1'b0;
      hash_start_q  <= 1'b0;
      hash_busy_q   <= 1'b0;
      key_ready_q   <= 1'b0;
    end else begin
      key_take_q    <= key_take;
      hash_start_q  <= key_take;
      if (key_take) begin
        key_taken_q <= 1'b1;
        hash_busy_q <= 1'b1;
      end else if (hash_key_load) begin
        hash_busy_q <= 1'b0;
        key_ready_q <= 1'b1;
      end
    end
  end

  // Hold a key change until the nonce counter has cleared
  // A core reset can follow a take before the clear, so the flag ignores
  // rst_n and falls at the first edge with rst_n high, which is where the
  // spill controller clears the nonce.
  always_ff @(posedge clk) begin
    if (por_clear) begin
      key_changed_q <= 1'b0;
    end else if (key_take_q && (|key_differs_q)) begin
      key_changed_q <= 1'b1;
    end else if (rst_n) begin
      key_changed_q <= 1'b0;
    end
  end

  // Hide the key after a scan, which may have loaded key_ready_q
  assign key_ready   = key_ready_q && !scan_used;
  // H is loaded only after a take, so no take can meet the load and the
  // internal key port stays off the path to the port readies.
  assign key_ready_next = rst_n && !scan_used && (key_ready_q || hash_key_load);
  assign key_changed = key_changed_q;

  // Sequence the operation
  // AES runs the data counters 2 to 5 and then J0, and holds each result
  // until GHASH takes the matching ciphertext block. The tag mask E(K, J0)
  // stays in the AES state until the last multiply ends.
  assign op_ready    = key_ready && !op_busy_q;
  assign op_accept   = op_valid && op_ready;
  assign block_step  = op_busy_q && aes_done && !aes_block_q[2] && ghash_ready;
  assign length_step = op_busy_q && aes_block_q[2] && !length_started_q && ghash_ready;
  assign op_finish   = op_busy_q && aes_block_q[2] && length_started_q && ghash_idle && aes_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_busy_q        <= 1'b0;
      aes_block_q      <= 3'd0;
      length_started_q <= 1'b0;
    end else if (op_accept) begin
      op_busy_q        <= 1'b1;
      aes_block_q      <= 3'd0;
      length_started_q <= 1'b0;
    end else begin
      if (block_step) begin
        aes_block_q <= aes_block_q + 3'd1;
      end
      if (length_step) begin
        length_started_q <= 1'b1;
      end
      if (op_finish) begin
        op_busy_q <= 1'b0;
      end
    end
  end

  // Capture the nonce and direction
  kse_clock_gate u_nonce_gate (
    .clk       (clk),
    .enable    (op_accept),
    .scan_en   (scan_en),
    .gated_clk (nonce_clk)
  );

  always_ff @(posedge nonce_clk) begin
    nonce_q <= op_nonce;
    open_q  <= op_open;
  end

  // Select the next AES input
  // Datapath selects come from state flops. The handshake terms only reach
  // the clock gate enables and the counters.
  assign next_counter = aes_block_q == 3'd3 ? 32'd1 : {29'h0, aes_block_q + 3'd3};
  assign aes_start    = hash_start_q || op_accept || block_step;

  always_comb begin
    if (hash_busy_q) begin
      aes_block_in = '0;
    end else if (op_busy_q) begin
      aes_block_in = {32'h0, nonce_q, next_counter};
    end else begin
      aes_block_in = {32'h0, op_nonce, 32'd2};
    end
  end

  kse_aes u_aes (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .por_clear (por_clear),
    .key       (secret_key_q),
    .start     (aes_start),
    .block_in  (aes_block_in),
    .done      (aes_done),
    .block_out (aes_block_out)
  );

  // Apply the key stream
  // The ciphertext block goes to GHASH in the cycle it is returned, because
  // the caller overwrites block i of op_data once blk_valid shows it.
  assign data_block = op_data[128*aes_block_q[1:0] +: 128];
  assign blk_valid  = block_step;
  assign blk_num    = aes_block_q[1:0];
  assign blk_data   = data_block ^ aes_block_out;

  // Feed GHASH the AAD, the four ciphertext blocks and the lengths
  assign ghash_start = op_accept || block_step || length_step;

  always_comb begin
    if (!op_busy_q) begin
      ghash_block = {op_index, 112'h0};
    end else if (aes_block_q[2]) begin
      ghash_block = LENGTH_BLOCK;
    end else if (open_q) begin
      ghash_block = data_block;
    end else begin
      ghash_block = blk_data;
    end
  end

  kse_ghash u_ghash (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .por_clear     (por_clear),
    .hash_key_load (hash_key_load),
    .hash_key      (aes_block_out),
    .start         (ghash_start),
    .aad           (!op_busy_q),
    .block         (ghash_block),
    .ready         (ghash_ready),
    .idle          (ghash_idle),
    .result        (ghash_result)
  );

  // Form and check the tag
  assign done_valid  = op_finish;
  assign done_tag    = aes_block_out ^ ghash_result;
  assign done_tag_ok = op_finish && open_q && done_tag == op_tag;

endmodule
