// AXI4-Lite front end

module kse_cfg_axil (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_n,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        cfg_req,
  output logic        cfg_req_write,
  output logic [11:0] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  output logic [3:0]  cfg_req_wstrb,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_ack_rdata,
  input  logic        cfg_ack_error
);

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_WAIT   = 2'd1;
  localparam logic [1:0] PHASE_ANSWER = 2'd2;

  // Take the core reset through a register, which fails a transfer in flight
  // The register ignores rst_cfg_n, so the front end knows the core state in
  // its first cycle after its own reset.
  logic core_reset_q;

  always_ff @(posedge clk_cfg) begin
    core_reset_q <= !rst_n;
  end

  // Hold the transfer
  logic [1:0]  phase_q;
  logic        write_q;
  logic        last_write_q;
  logic        req_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic [31:0] rdata_q;
  logic        error_q;

  // Choose one transfer, alternating when a read and a write meet
  // The readies come from flops, raised for the valids seen in the cycle
  // before. A valid stays high until its handshake, so the transfer chosen
  // here is taken at the next edge. The flops read rst_n itself, as the
  // core reset register does, so that the readies can rise at the first
  // edge that samples rst_n high.
  logic offer_ok;
  logic write_offered;
  logic offer_write;
  logic offer_read;
  logic write_ready_q;
  logic read_ready_q;
  logic take_write;
  logic take_read;

  assign offer_ok      = (phase_q == PHASE_IDLE) && !write_ready_q && !read_ready_q && rst_n;
  assign write_offered = cfg_awvalid && cfg_wvalid;
  assign offer_write   = offer_ok && write_offered && !(cfg_arvalid && last_write_q);
  assign offer_read    = offer_ok && cfg_arvalid && !(write_offered && !last_write_q);

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= offer_write;
      read_ready_q  <= offer_read;
    end
  end

  assign cfg_awready = rst_cfg_n && write_ready_q;
  assign cfg_wready  = rst_cfg_n && write_ready_q;
  assign cfg_arready = rst_cfg_n && read_ready_q;
  assign take_write  = cfg_awready && cfg_awvalid && cfg_wvalid;
  assign take_read   = cfg_arready && cfg_arvalid;

  // Pass the transfer to the register file
  // The acknowledge falls one clk edge after the request, and a new request
  // rises two clk edges later at the earliest, even after rst_cfg_n. A new
  // request therefore always starts with the acknowledge low.
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      phase_q      <= PHASE_IDLE;
      write_q      <= 1'b0;
      last_write_q <= 1'b0;
      req_q        <= 1'b0;
      addr_q       <= '0;
      wdata_q      <= '0;
      wstrb_q      <= '0;
      rdata_q      <= '0;
      error_q      <= 1'b0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (take_write || take_read) begin
            phase_q      <= PHASE_WAIT;
            req_q        <= 1'b1;
            write_q      <= take_write;
            last_write_q <= take_write;
            addr_q       <= take_write ? cfg_awaddr : cfg_araddr;
            wdata_q      <= take_write ? cfg_wdata : '0;
            wstrb_q      <= take_write ? cfg_wstrb : '0;
          end
        end

        // Take the answer, or fail the transfer on a core reset
        PHASE_WAIT: begin
          if (cfg_ack) begin
            phase_q <= PHASE_ANSWER;
            req_q   <= 1'b0;
            rdata_q <= cfg_ack_error ? '0 : cfg_ack_rdata;
            error_q <= cfg_ack_error;
          end else if (core_reset_q) begin
            phase_q <= PHASE_ANSWER;
            req_q   <= 1'b0;
            rdata_q <= '0;
            error_q <= 1'b1;
          end
        end

        default: begin
          if (write_q ? cfg_bready : cfg_rready) begin
            phase_q <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Drive the request
  assign cfg_req       = req_q;
  assign cfg_req_write = write_q;
  assign cfg_req_addr  = addr_q;
  assign cfg_req_wdata = wdata_q;
  assign cfg_req_wstrb = wstrb_q;

  // Force the responses low while rst_cfg_n is low
  assign cfg_bvalid = rst_cfg_n && (phase_q == PHASE_ANSWER) && write_q;
  assign cfg_rvalid = rst_cfg_n && (phase_q == PHASE_ANSWER) && !write_q;
  assign cfg_bresp  = {error_q, 1'b0};
  assign cfg_rresp  = {error_q, 1'b0};
  assign cfg_rdata  = rdata_q;

endmodule
