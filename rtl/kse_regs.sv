// Register file

module kse_regs
  import kse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  input  logic [3:0]  cfg_req_wstrb,
  output logic        cfg_ack,
  output logic [31:0] cfg_ack_rdata,
  output logic        cfg_ack_error,

  output logic        enable_next,
  output logic [39:0] table_base,
  input  logic        key_ready,
  input  logic        init_done,
  input  logic        busy,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_spill_ok,
  input  logic        event_reload_ok,
  input  logic        error_dram_read,
  input  logic        error_dram_write,
  input  logic        error_auth,
  input  logic        error_parity,
  input  logic        error_pinned_set,
  input  logic        error_bad_command,
  input  logic [5:0]  parity_set
);

  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_TABLE_BASE_LO = 12'h004;
  localparam logic [11:0] ADDR_TABLE_BASE_HI = 12'h008;
  localparam logic [11:0] ADDR_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_ERRORS        = 12'h010;
  localparam logic [11:0] ADDR_HIT_COUNT     = 12'h014;
  localparam logic [11:0] ADDR_MISS_COUNT    = 12'h018;
  localparam logic [11:0] ADDR_SPILL_COUNT   = 12'h01C;
  localparam logic [11:0] ADDR_RELOAD_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_PARITY_SET    = 12'h024;
  localparam logic [11:0] ADDR_ID            = 12'h028;
  localparam logic [23:0] BLOCK_NAME         = 24'h4B_5345;

  // Metal revision from four tie pairs, beside the read data select
  logic [3:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_metal_revision
    kse_tie_pair #(
      .VALUE (METAL_REVISION[bit_index])
    ) u_tie_pair (
      .y (metal_revision[bit_index])
    );
  end

  // Decode a new request
  logic        ack_q;
  logic        access;
  logic [11:0] offset;
  logic        mapped;
  logic        write_access;

  assign access = cfg_req && !ack_q;
  assign offset = cfg_req_addr & ~12'h003;

  always_comb begin
    case (offset)
      ADDR_CTRL, ADDR_TABLE_BASE_LO, ADDR_TABLE_BASE_HI, ADDR_STATUS, ADDR_ERRORS,
      ADDR_HIT_COUNT, ADDR_MISS_COUNT, ADDR_SPILL_COUNT, ADDR_RELOAD_COUNT,
      ADDR_PARITY_SET, ADDR_ID: mapped = 1'b1;
      default:                  mapped = 1'b0;
    endcase
  end

  assign write_access = access && cfg_req_write && mapped;

  // Write the control and table base
  logic        enable_q;
  logic [31:4] base_low_q;
  logic [7:0]  base_high_q;

  // Give the next ENABLE to the port ready flops
  assign enable_next = rst_n && ((write_access && offset == ADDR_CTRL && cfg_req_wstrb[0]) ? cfg_req_wdata[0] : enable_q);

  always_ff @(posedge clk) begin
    enable_q <= enable_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_low_q  <= '0;
      base_high_q <= '0;
    end else if (write_access) begin
      if (offset == ADDR_TABLE_BASE_LO) begin
        if (cfg_req_wstrb[0]) begin
          base_low_q[7:4] <= cfg_req_wdata[7:4];
        end
        if (cfg_req_wstrb[1]) begin
          base_low_q[15:8] <= cfg_req_wdata[15:8];
        end
        if (cfg_req_wstrb[2]) begin
          base_low_q[23:16] <= cfg_req_wdata[23:16];
        end
        if (cfg_req_wstrb[3]) begin
          base_low_q[31:24] <= cfg_req_wdata[31:24];
        end
      end
      if (offset == ADDR_TABLE_BASE_HI && cfg_req_wstrb[0]) begin
        base_high_q <= cfg_req_wdata[7:0];
      end
    end
  end

  assign table_base = {base_high_q, base_low_q, 4'h0};

  // Collect sticky errors, a new error winning over a clearing write
  logic [5:0] errors_q;
  logic [5:0] error_events;
  logic [5:0] error_clear;

  assign error_events = {error_bad_command, error_pinned_set, error_parity,
                         error_auth, error_dram_write, error_dram_read};
  assign error_clear  = (write_access && offset == ADDR_ERRORS && cfg_req_wstrb[0]) ? cfg_req_wdata[5:0] : 6'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else begin
      errors_q <= (errors_q & ~error_clear) | error_events;
    end
  end

  // Keep the set of the last parity error
  logic [5:0] parity_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_set_q <= '0;
    end else if (error_parity) begin
      parity_set_q <= parity_set;
    end
  end

  // Count events
  // A write clears a counter whatever its strobes. An event in the same
  // cycle as the clearing write is kept, so the counter then reads 1.
  logic [31:0] hit_count_q;
  logic [31:0] miss_count_q;
  logic [31:0] spill_count_q;
  logic [31:0] reload_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_count_q    <= '0;
      miss_count_q   <= '0;
      spill_count_q  <= '0;
      reload_count_q <= '0;
    end else begin
      if (write_access && offset == ADDR_HIT_COUNT) begin
        hit_count_q <= {31'h0, event_hit};
      end else if (event_hit) begin
        hit_count_q <= hit_count_q + 32'd1;
      end

      if (write_access && offset == ADDR_MISS_COUNT) begin
        miss_count_q <= {31'h0, event_miss};
      end else if (event_miss) begin
        miss_count_q <= miss_count_q + 32'd1;
      end

      if (write_access && offset == ADDR_SPILL_COUNT) begin
        spill_count_q <= {31'h0, event_spill_ok};
      end else if (event_spill_ok) begin
        spill_count_q <= spill_count_q + 32'd1;
      end

      if (write_access && offset == ADDR_RELOAD_COUNT) begin
        reload_count_q <= {31'h0, event_reload_ok};
      end else if (event_reload_ok) begin
        reload_count_q <= reload_count_q + 32'd1;
      end
    end
  end

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    case (offset)
      ADDR_CTRL:          read_data = {31'h0, enable_q};
      ADDR_TABLE_BASE_LO: read_data = {base_low_q, 4'h0};
      ADDR_TABLE_BASE_HI: read_data = {24'h0, base_high_q};
      ADDR_STATUS:        read_data = {29'h0, busy, init_done, key_ready};
      ADDR_ERRORS:        read_data = {26'h0, errors_q};
      ADDR_HIT_COUNT:     read_data = hit_count_q;
      ADDR_MISS_COUNT:    read_data = miss_count_q;
      ADDR_SPILL_COUNT:   read_data = spill_count_q;
      ADDR_RELOAD_COUNT:  read_data = reload_count_q;
      ADDR_PARITY_SET:    read_data = {26'h0, parity_set_q};
      ADDR_ID:            read_data = {BLOCK_NAME, ALL_LAYER_REVISION, metal_revision};
      default:            read_data = 32'h0;
    endcase
  end

  // Acknowledge once per request
  logic [31:0] ack_rdata_q;
  logic        ack_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q       <= 1'b0;
      ack_rdata_q <= '0;
      ack_error_q <= 1'b0;
    end else if (access) begin
      ack_q       <= 1'b1;
      ack_rdata_q <= cfg_req_write ? 32'h0 : read_data;
      ack_error_q <= !mapped;
    end else if (!cfg_req) begin
      ack_q <= 1'b0;
    end
  end

  assign cfg_ack       = ack_q;
  assign cfg_ack_rdata = ack_rdata_q;
  assign cfg_ack_error = ack_error_q;

endmodule
