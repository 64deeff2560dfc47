// Spill and reload sequencer

module kse_spill_ctrl
  import kse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         por_clear,

  input  logic         spill_capture,
  input  logic [511:0] spill_key,
  input  logic [15:0]  spill_index,
  output logic         spill_done,
  output logic         spill_error,

  input  logic         reload_start,
  input  logic [15:0]  reload_index,
  output logic         reload_done,
  output logic [2:0]   reload_status,
  output logic [511:0] fill_data,

  input  logic         retire_start,
  input  logic [15:0]  retire_index,
  output logic         retire_done,
  output logic         retire_error,
  output logic         spill_busy,

  output logic         gcm_op_valid,
  input  logic         gcm_op_ready,
  output logic         gcm_op_open,
  output logic [63:0]  gcm_op_nonce,
  output logic [15:0]  gcm_op_index,
  output logic [127:0] gcm_op_tag,
  output logic [511:0] gcm_op_data,
  input  logic         gcm_blk_valid,
  input  logic [1:0]   gcm_blk_num,
  input  logic [127:0] gcm_blk_data,
  input  logic         gcm_done_valid,
  input  logic [127:0] gcm_done_tag,
  input  logic         gcm_done_tag_ok,
  input  logic         gcm_key_changed,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [15:0]  wr_index,
  output logic         wr_retire,
  output logic [767:0] wr_entry,
  input  logic         wr_done,
  input  logic         wr_error,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [15:0]  rd_index,
  input  logic         rd_beat_valid,
  input  logic [2:0]   rd_beat_num,
  input  logic [127:0] rd_beat_data,
  input  logic         rd_done,
  input  logic         rd_error,

  output logic         event_spill_ok,
  output logic         error_dram_read,
  output logic         error_dram_write,
  output logic         error_auth
);

  localparam logic [127:0] RETIRED_BEAT = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0};

  localparam logic [2:0] WRITE_IDLE    = 3'd0;
  localparam logic [2:0] WRITE_SEAL    = 3'd1;
  localparam logic [2:0] WRITE_SEALING = 3'd2;
  localparam logic [2:0] WRITE_ISSUE   = 3'd3;
  localparam logic [2:0] WRITE_WAIT    = 3'd4;

  localparam logic [2:0] READ_IDLE    = 3'd0;
  localparam logic [2:0] READ_ISSUE   = 3'd1;
  localparam logic [2:0] READ_BEATS   = 3'd2;
  localparam logic [2:0] READ_OPEN    = 3'd3;
  localparam logic [2:0] READ_OPENING = 3'd4;

  logic [2:0]   write_state_q;
  logic         write_retire_q;
  logic [15:0]  write_index_q;
  logic [63:0]  spill_nonce_q;
  logic [127:0] spill_tag_q;
  logic [511:0] spill_data;
  logic [2:0]   read_state_q;
  logic [15:0]  read_index_q;
  logic [63:0]  fill_nonce_q;
  logic [127:0] fill_tag_q;
  logic         retired_q;
  logic         seal_accept;
  logic         open_accept;
  logic         sealing;
  logic         opening;

  // Nonce counter, kept off the scan chains
  logic        nonce_clk;
  logic        nonce_enable;
  logic [63:0] secret_nonce_q;

  // Close the nonce gate during reset. A scan shift can leave key_changed_q
  // set, and it would otherwise clear the nonce on the first reset edge.
  assign nonce_enable = rst_n & (gcm_key_changed | seal_accept);

  kse_clock_gate_secret u_secret_nonce_gate (
    .clk       (clk),
    .por_clear (por_clear),
    .enable    (nonce_enable),
    .scan_en   (scan_en),
    .gated_clk (nonce_clk)
  );

  always_ff @(posedge nonce_clk) begin
    if (por_clear || gcm_key_changed) begin
      secret_nonce_q <= 64'd0;
    end else begin
      secret_nonce_q <= secret_nonce_q + 64'd1;
    end
  end

  // Share the GCM unit, sealing first
  // A seal is offered in the cycle that the victim reaches the spill buffer,
  // and an open in the cycle of the last R beat. GCM takes the data blocks
  // and the expected tag only later, after the buffers have loaded them.
  logic seal_now;
  logic seal_request;
  logic open_now;
  logic open_request;

  assign seal_now = (write_state_q == WRITE_IDLE) & spill_capture;
  assign seal_request = seal_now | (write_state_q == WRITE_SEAL);
  assign open_now = (read_state_q == READ_BEATS) & rd_done & ~rd_error & ~retired_q;
  assign open_request = open_now | (read_state_q == READ_OPEN);

  assign gcm_op_valid = seal_request | open_request;
  assign gcm_op_open = ~seal_request;
  assign gcm_op_nonce = gcm_op_open ? fill_nonce_q : secret_nonce_q;
  assign gcm_op_index = gcm_op_open ? read_index_q : seal_now ? spill_index : write_index_q;
  assign gcm_op_tag = fill_tag_q;
  assign gcm_op_data = ~opening & (sealing | seal_request) ? spill_data : fill_data;
  assign seal_accept = seal_request & gcm_op_ready;
  assign open_accept = open_request & ~seal_request & gcm_op_ready;
  assign sealing = write_state_q == WRITE_SEALING;
  assign opening = read_state_q == READ_OPENING;

  // Seal the victim and write it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state_q <= WRITE_IDLE;
      write_retire_q <= 1'b0;
    end else begin
      case (write_state_q)
        WRITE_IDLE: begin
          if (spill_capture) begin
            write_retire_q <= 1'b0;
            write_state_q <= seal_accept ? WRITE_SEALING : WRITE_SEAL;
          end else if (retire_start) begin
            write_retire_q <= 1'b1;
            write_state_q <= WRITE_ISSUE;
          end
        end
        WRITE_SEAL: begin
          if (seal_accept) begin
            write_state_q <= WRITE_SEALING;
          end
        end
        WRITE_SEALING: begin
          if (gcm_done_valid) begin
            write_state_q <= wr_ready ? WRITE_WAIT : WRITE_ISSUE;
          end
        end
        WRITE_ISSUE: begin
          if (wr_ready) begin
            write_state_q <= WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          if (wr_done) begin
            write_state_q <= WRITE_IDLE;
          end
        end
        default: begin
          write_state_q <= WRITE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((write_state_q == WRITE_IDLE) & spill_capture) begin
      write_index_q <= spill_index;
    end else if ((write_state_q == WRITE_IDLE) & retire_start) begin
      write_index_q <= retire_index;
    end
    if (seal_accept) begin
      spill_nonce_q <= secret_nonce_q;
    end
  end

  logic tag_clk;

  kse_clock_gate u_spill_tag_gate (
    .clk       (clk),
    .enable    (sealing & gcm_done_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    spill_tag_q <= gcm_done_tag;
  end

  // Spill buffer, loaded from S5 and sealed in place
  for (genvar block = 0; block < 4; block++) begin : g_spill
    logic         block_clk;
    logic         block_load;
    logic [127:0] block_q;

    assign block_load = spill_capture | (sealing & gcm_blk_valid & (gcm_blk_num == block));

    kse_clock_gate u_spill_gate (
      .clk       (clk),
      .enable    (block_load),
      .scan_en   (scan_en | por_clear),
      .gated_clk (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (por_clear) begin
        block_q <= '0;
      end else begin
        block_q <= spill_capture ? spill_key[128*block +: 128] : gcm_blk_data;
      end
    end

    assign spill_data[128*block +: 128] = block_q;
  end

  // Offer the write with the last sealed block, because the tag beat is sent last
  assign wr_valid = (write_state_q == WRITE_ISSUE) | (sealing & gcm_done_valid);
  assign wr_index = write_index_q;
  assign wr_retire = write_retire_q;
  assign wr_entry = {spill_tag_q, spill_data, write_retire_q ? RETIRED_BEAT : {64'h0, spill_nonce_q}};
  assign spill_done = (write_state_q == WRITE_WAIT) & wr_done & ~write_retire_q;
  assign spill_error = wr_error;
  assign retire_done = (write_state_q == WRITE_WAIT) & wr_done & write_retire_q;
  assign retire_error = wr_error;
  assign spill_busy = write_state_q != WRITE_IDLE;

  // Read the entry and open it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state_q <= READ_IDLE;
    end else begin
      case (read_state_q)
        READ_IDLE: begin
          if (reload_start) begin
            read_state_q <= READ_ISSUE;
          end
        end
        READ_ISSUE: begin
          if (rd_ready) begin
            read_state_q <= READ_BEATS;
          end
        end
        READ_BEATS: begin
          if (rd_done) begin
            if (rd_error | retired_q) begin
              read_state_q <= READ_IDLE;
            end else begin
              read_state_q <= open_accept ? READ_OPENING : READ_OPEN;
            end
          end
        end
        READ_OPEN: begin
          if (open_accept) begin
            read_state_q <= READ_OPENING;
          end
        end
        READ_OPENING: begin
          if (gcm_done_valid) begin
            read_state_q <= READ_IDLE;
          end
        end
        default: begin
          read_state_q <= READ_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((read_state_q == READ_IDLE) & reload_start) begin
      read_index_q <= reload_index;
    end
    if (rd_beat_valid & (rd_beat_num == 3'd0)) begin
      fill_nonce_q <= rd_beat_data[63:0];
      retired_q <= |rd_beat_data[127:64];
    end
  end

  logic fill_tag_clk;

  kse_clock_gate u_fill_tag_gate (
    .clk       (clk),
    .enable    (rd_beat_valid & (rd_beat_num == 3'd5)),
    .scan_en   (scan_en),
    .gated_clk (fill_tag_clk)
  );

  always_ff @(posedge fill_tag_clk) begin
    fill_tag_q <= rd_beat_data;
  end

  // Fill buffer, loaded from DRAM and opened in place
  for (genvar block = 0; block < 4; block++) begin : g_fill
    logic         block_clk;
    logic         beat_load;
    logic         block_load;
    logic [127:0] block_q;

    assign beat_load = rd_beat_valid & (rd_beat_num == 3'(block + 1));
    assign block_load = beat_load | (opening & gcm_blk_valid & (gcm_blk_num == block));

    kse_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (block_load),
      .scan_en   (scan_en | por_clear),
      .gated_clk (block_clk)
    );

    always_ff @(posedge block_clk) begin
      if (por_clear) begin
        block_q <= '0;
      end else begin
        block_q <= beat_load ? rd_beat_data : gcm_blk_data;
      end
    end

    assign fill_data[128*block +: 128] = block_q;
  end

  assign rd_valid = read_state_q == READ_ISSUE;
  assign rd_index = read_index_q;

  // Report the reload
  always_comb begin
    reload_done = 1'b0;
    reload_status = STATUS_OK;
    if ((read_state_q == READ_BEATS) & rd_done) begin
      reload_done = rd_error | retired_q;
      reload_status = rd_error ? STATUS_DRAM_ERROR : STATUS_AUTH_FAIL;
    end else if (opening & gcm_done_valid) begin
      reload_done = 1'b1;
      reload_status = gcm_done_tag_ok ? STATUS_OK : STATUS_AUTH_FAIL;
    end
  end

  assign event_spill_ok = spill_done & ~wr_error;
  assign error_dram_write = (write_state_q == WRITE_WAIT) & wr_done & wr_error;
  assign error_dram_read = (read_state_q == READ_BEATS) & rd_done & rd_error;
  assign error_auth = reload_done & (reload_status == STATUS_AUTH_FAIL);

endmodule
