// DRAM AXI4 manager

module kse_dram_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  table_base,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [15:0]  wr_index,
  input  logic         wr_retire,
  input  logic [767:0] wr_entry,
  output logic         wr_done,
  output logic         wr_error,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [15:0]  rd_index,
  output logic         rd_beat_valid,
  output logic [2:0]   rd_beat_num,
  output logic [127:0] rd_beat_data,
  output logic         rd_done,
  output logic         rd_error,

  output logic         dram_awvalid,
  input  logic         dram_awready,
  output logic [39:0]  dram_awaddr,
  output logic [7:0]   dram_awlen,
  output logic         dram_wvalid,
  input  logic         dram_wready,
  output logic [127:0] dram_wdata,
  output logic         dram_wlast,
  input  logic         dram_bvalid,
  output logic         dram_bready,
  input  logic [1:0]   dram_bresp,
  output logic         dram_arvalid,
  input  logic         dram_arready,
  output logic [39:0]  dram_araddr,
  output logic [7:0]   dram_arlen,
  input  logic         dram_rvalid,
  output logic         dram_rready,
  input  logic [127:0] dram_rdata,
  input  logic [1:0]   dram_rresp,
  input  logic         dram_rlast
);

  localparam logic [1:0]   RESP_SLVERR  = 2'b10;
  localparam logic [1:0]   RESP_DECERR  = 2'b11;
  localparam logic [2:0]   ENTRY_BEATS  = 3'd6;
  localparam logic [2:0]   RETIRE_BEATS = 3'd1;
  localparam logic [127:0] RETIRE_BEAT  = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0};

  // Compute the entry address, table base + 96 * index
  function automatic logic [39:0] entry_address(input logic [39:0] base, input logic [15:0] index);
    logic [22:0] offset;
    offset = {1'b0, index, 6'b0} + {2'b0, index, 5'b0};
    return (base & ~40'hF) + {17'b0, offset};
  endfunction

  // Count the beats left before the next 4 KB boundary
  function automatic logic [8:0] beats_to_page_end(input logic [7:0] line_in_page);
    return 9'd256 - {1'b0, line_in_page};
  endfunction

  // Register the DRAM inputs
  logic         bvalid_q;
  logic         berror_q;
  logic         rvalid_q;
  logic         rerror_q;
  logic         rlast_q;
  logic [127:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rlast_q  <= 1'b0;
    end else begin
      bvalid_q <= dram_bvalid;
      berror_q <= (dram_bresp == RESP_SLVERR) || (dram_bresp == RESP_DECERR);
      rvalid_q <= dram_rvalid;
      rerror_q <= (dram_rresp == RESP_SLVERR) || (dram_rresp == RESP_DECERR);
      rlast_q  <= dram_rlast;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= dram_rdata;
  end

  logic response_ready_q;

  // Raise the response readies one edge after reset. They come from a flop
  // rather than from rst_n itself, because the port-to-port path from rst_n
  // missed its budget by 114 ps after placement. The DRAM interconnect is
  // reset with rst_n, so no B or R beat can be offered while they are low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ready_q <= 1'b0;
    end else begin
      response_ready_q <= 1'b1;
    end
  end

  assign dram_bready = response_ready_q;
  assign dram_rready = response_ready_q;

  // Track the write job
  logic        write_busy_q;
  logic        write_retire_q;
  logic [39:0] write_address_q;
  logic [1:0]  aw_count_q;
  logic [2:0]  w_count_q;
  logic [1:0]  b_count_q;
  logic        write_error_q;
  logic        wr_done_q;
  logic        wr_error_q;

  logic [2:0]  write_beats;
  logic [8:0]  write_page_beats;
  logic        write_split;
  logic [2:0]  write_first_beats;
  logic [1:0]  write_bursts;
  logic        write_start;
  logic        write_complete;

  assign wr_ready    = !write_busy_q;
  assign write_start = wr_valid && !write_busy_q;

  // Split the write at a 4 KB boundary
  assign write_beats       = write_retire_q ? RETIRE_BEATS : ENTRY_BEATS;
  assign write_page_beats  = beats_to_page_end(write_address_q[11:4]);
  assign write_split       = {6'b0, write_beats} > write_page_beats;
  assign write_first_beats = write_split ? write_page_beats[2:0] : write_beats;
  assign write_bursts      = write_split ? 2'd2 : 2'd1;

  assign write_complete = write_busy_q && bvalid_q && (b_count_q + 2'd1 == write_bursts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy_q    <= 1'b0;
      write_retire_q  <= 1'b0;
      write_address_q <= '0;
      b_count_q       <= '0;
      write_error_q   <= 1'b0;
      wr_done_q       <= 1'b0;
      wr_error_q      <= 1'b0;
    end else begin
      wr_done_q  <= write_complete;
      wr_error_q <= write_complete && (write_error_q || berror_q);

      if (write_start) begin
        write_busy_q    <= 1'b1;
        write_retire_q  <= wr_retire;
        write_address_q <= entry_address(table_base, wr_index);
        b_count_q       <= '0;
        write_error_q   <= 1'b0;
      end else if (write_complete) begin
        write_busy_q <= 1'b0;
      end else if (write_busy_q && bvalid_q) begin
        b_count_q     <= b_count_q + 2'd1;
        write_error_q <= write_error_q || berror_q;
      end
    end
  end

  assign wr_done  = wr_done_q;
  assign wr_error = wr_error_q;

  // Drive the write address slice
  logic        awvalid_q;
  logic [39:0] awaddr_q;
  logic [7:0]  awlen_q;
  logic        aw_load;

  assign aw_load = write_busy_q && (aw_count_q < write_bursts) && (!awvalid_q || dram_awready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_q  <= 1'b0;
      awaddr_q   <= '0;
      awlen_q    <= '0;
      aw_count_q <= '0;
    end else begin
      if (aw_load) begin
        awvalid_q  <= 1'b1;
        aw_count_q <= aw_count_q + 2'd1;
        if (aw_count_q == 2'd0) begin
          awaddr_q <= write_address_q;
          awlen_q  <= {5'b0, write_first_beats - 3'd1};
        end else begin
          awaddr_q <= {write_address_q[39:12] + 28'd1, 12'h0};
          awlen_q  <= {5'b0, write_beats - write_first_beats - 3'd1};
        end
      end else if (dram_awready) begin
        awvalid_q <= 1'b0;
      end

      if (write_start) begin
        aw_count_q <= '0;
      end
    end
  end

  assign dram_awvalid = awvalid_q;
  assign dram_awaddr  = awaddr_q;
  assign dram_awlen   = awlen_q;

  // Drive the write data slice
  logic         wvalid_q;
  logic [127:0] wdata_q;
  logic         wlast_q;
  logic         w_load;
  logic [127:0] w_beat;

  assign w_load = write_busy_q && (w_count_q < write_beats) && (!wvalid_q || dram_wready);

  assign w_beat = write_retire_q      ? RETIRE_BEAT :
                  (w_count_q == 3'd0) ? wr_entry[127:0] :
                  (w_count_q == 3'd1) ? wr_entry[255:128] :
                  (w_count_q == 3'd2) ? wr_entry[383:256] :
                  (w_count_q == 3'd3) ? wr_entry[511:384] :
                  (w_count_q == 3'd4) ? wr_entry[639:512] :
                                        wr_entry[767:640];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid_q  <= 1'b0;
      wlast_q   <= 1'b0;
      w_count_q <= '0;
    end else begin
      if (w_load) begin
        wvalid_q  <= 1'b1;
        wlast_q   <= (w_count_q == write_first_beats - 3'd1) || (w_count_q == write_beats - 3'd1);
        w_count_q <= w_count_q + 3'd1;
      end else if (dram_wready) begin
        wvalid_q <= 1'b0;
      end

      if (write_start) begin
        w_count_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      wdata_q <= w_beat;
    end
  end

  assign dram_wvalid = wvalid_q;
  assign dram_wdata  = wdata_q;
  assign dram_wlast  = wlast_q;

  // Track the read job
  logic        read_busy_q;
  logic [39:0] read_address_q;
  logic [1:0]  ar_count_q;
  logic [1:0]  r_burst_q;
  logic [2:0]  r_beat_q;
  logic        read_error_q;

  logic [8:0]  read_page_beats;
  logic        read_split;
  logic [2:0]  read_first_beats;
  logic [1:0]  read_bursts;
  logic        read_start;
  logic        read_beat;
  logic        read_complete;

  assign rd_ready   = !read_busy_q;
  assign read_start = rd_valid && !read_busy_q;

  // Split the read at a 4 KB boundary
  assign read_page_beats  = beats_to_page_end(read_address_q[11:4]);
  assign read_split       = {6'b0, ENTRY_BEATS} > read_page_beats;
  assign read_first_beats = read_split ? read_page_beats[2:0] : ENTRY_BEATS;
  assign read_bursts      = read_split ? 2'd2 : 2'd1;

  assign read_beat     = read_busy_q && rvalid_q;
  assign read_complete = read_beat && rlast_q && (r_burst_q + 2'd1 == read_bursts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy_q    <= 1'b0;
      read_address_q <= '0;
      r_burst_q      <= '0;
      r_beat_q       <= '0;
      read_error_q   <= 1'b0;
    end else begin
      if (read_start) begin
        read_busy_q    <= 1'b1;
        read_address_q <= entry_address(table_base, rd_index);
        r_burst_q      <= '0;
        r_beat_q       <= '0;
        read_error_q   <= 1'b0;
      end else if (read_complete) begin
        read_busy_q <= 1'b0;
      end else if (read_beat) begin
        r_beat_q     <= r_beat_q + 3'd1;
        read_error_q <= read_error_q || rerror_q;
        if (rlast_q) begin
          r_burst_q <= r_burst_q + 2'd1;
        end
      end
    end
  end

  assign rd_beat_valid = read_beat;
  assign rd_beat_num   = r_beat_q;
  assign rd_beat_data  = rdata_q;
  // Report the end of the job with its last beat
  assign rd_done       = read_complete;
  assign rd_error      = read_complete && (read_error_q || rerror_q);

  // Drive the read address slice
  logic        arvalid_q;
  logic [39:0] araddr_q;
  logic [7:0]  arlen_q;
  logic        ar_load;

  assign ar_load = read_busy_q && (ar_count_q < read_bursts) && (!arvalid_q || dram_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q  <= 1'b0;
      araddr_q   <= '0;
      arlen_q    <= '0;
      ar_count_q <= '0;
    end else begin
      if (ar_load) begin
        arvalid_q  <= 1'b1;
        ar_count_q <= ar_count_q + 2'd1;
        if (ar_count_q == 2'd0) begin
          araddr_q <= read_address_q;
          arlen_q  <= {5'b0, read_first_beats - 3'd1};
        end else begin
          araddr_q <= {read_address_q[39:12] + 28'd1, 12'h0};
          arlen_q  <= {5'b0, ENTRY_BEATS - read_first_beats - 3'd1};
        end
      end else if (dram_arready) begin
        arvalid_q <= 1'b0;
      end

      if (read_start) begin
        ar_count_q <= '0;
      end
    end
  end

  assign dram_arvalid = arvalid_q;
  assign dram_araddr  = araddr_q;
  assign dram_arlen   = arlen_q;

endmodule
