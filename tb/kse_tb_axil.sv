// AXI4-Lite manager for the testbench

`timescale 1ns/1ps

module kse_tb_axil (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int  TIMEOUT_CYCLES = 400;
  localparam real DRIVE_DELAY = 0.1;

  int     errors;
  int     accesses;
  longint cfg_cycle;
  longint start_cycle;
  longint accept_cycle;
  realtime accept_time;
  bit     busy;
  bit     rst_n_seen;
  bit     first_reset_done;
  int     cfg_reset_edges;

  // Core reset edge at which the last response valid rose (0 outside a reset)
  // A task reads core_reset_edges at the edge after the rise, before the
  // count updates, so it still holds the number of the rising edge.
  int     core_reset_edges;
  int     answer_edge;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic void report_error(string message);
    errors++;
    if (errors <= 50) begin
      $display("BENCH FAIL: AXI4-Lite: %s (clk_cfg cycle %0d)", message, cfg_cycle);
    end
  endfunction

  // Check the front end's reset rules at every clk_cfg edge
  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    if (!rst_cfg_n) begin
      if ((cfg_reset_edges > 0 || first_reset_done) &&
          (awready || wready || arready || bvalid || rvalid)) begin
        report_error("a cfg_ ready or valid output is high while rst_cfg_n is low");
      end
      cfg_reset_edges <= cfg_reset_edges + 1;
    end else begin
      if (cfg_reset_edges > 0) begin
        first_reset_done <= 1'b1;
      end
      cfg_reset_edges <= 0;
      if (!rst_n_seen && first_reset_done && (awready || wready || arready)) begin
        report_error("cfg_awready, cfg_wready or cfg_arready high while rst_n is low");
      end
    end
    rst_n_seen <= rst_n;

    // Number the edges of a core reset that sample rst_n low
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  task automatic drop_valids();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // Write one register; done is 0 when the transfer was dropped by rst_cfg_n
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit in_reset;
    int waited;
    busy = 1'b1;
    accesses++;
    done = 1'b0;
    resp = 2'b11;
    answer_edge = -1;
    @(posedge clk_cfg);
    while (!rst_cfg_n) begin
      @(posedge clk_cfg);
    end
    start_cycle = cfg_cycle;
    #(DRIVE_DELAY);
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;
    bready = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      in_reset = !rst_cfg_n;
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      b_taken = aw_done && w_done && bvalid && bready;
      resp = bresp;
      if (bvalid && answer_edge < 0) answer_edge = core_reset_edges;
      #(DRIVE_DELAY);
      if (in_reset) begin
        drop_valids();
        busy = 1'b0;
        return;
      end
      if (aw_taken) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
        accept_cycle = cfg_cycle - 1;
        accept_time = $realtime - DRIVE_DELAY;
      end
      if (w_taken) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (b_taken) begin
        done = 1'b1;
        bready = 1'b0;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("write of 0x%03h got no response in %0d cycles", addr, TIMEOUT_CYCLES));
        drop_valids();
        break;
      end
    end
    busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    bit ar_done;
    bit ar_taken;
    bit r_taken;
    bit in_reset;
    int waited;
    busy = 1'b1;
    accesses++;
    done = 1'b0;
    data = '0;
    resp = 2'b11;
    answer_edge = -1;
    @(posedge clk_cfg);
    while (!rst_cfg_n) begin
      @(posedge clk_cfg);
    end
    start_cycle = cfg_cycle;
    #(DRIVE_DELAY);
    arvalid = 1'b1;
    araddr = addr;
    rready = 1'b1;
    ar_done = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_cfg);
      in_reset = !rst_cfg_n;
      ar_taken = arvalid && arready;
      r_taken = (ar_done || ar_taken) && rvalid && rready;
      data = rdata;
      resp = rresp;
      if (rvalid && answer_edge < 0) answer_edge = core_reset_edges;
      #(DRIVE_DELAY);
      if (in_reset) begin
        drop_valids();
        busy = 1'b0;
        data = '0;
        return;
      end
      if (ar_taken) begin
        ar_done = 1'b1;
        arvalid = 1'b0;
        accept_cycle = cfg_cycle - 1;
        accept_time = $realtime - DRIVE_DELAY;
      end
      if (r_taken) begin
        done = 1'b1;
        rready = 1'b0;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("read of 0x%03h got no response in %0d cycles", addr, TIMEOUT_CYCLES));
        drop_valids();
        break;
      end
    end
    busy = 1'b0;
  endtask

  // Readies and response valids, as {awready, wready, arready, bvalid, rvalid}
  function automatic logic [4:0] outputs();
    return {awready, wready, arready, bvalid, rvalid};
  endfunction

  // Raise valids between two clk_cfg edges, sample the outputs just before,
  // just after and just before the next edge, then finish the transfers. A
  // ready may come in any later cycle.
  task automatic probe(input bit offer_write, input bit offer_read, input real raise_at, input real last_at,
                       input logic [11:0] write_addr, input logic [31:0] write_data, input logic [11:0] read_addr,
                       output logic [4:0] idle_view, output logic [4:0] raised_view, output logic [4:0] closing_view,
                       output logic [1:0] write_resp, output logic [31:0] read_data, output logic [1:0] read_resp,
                       output bit finished);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    int waited;
    busy = 1'b1;
    accesses++;
    finished = 1'b0;
    write_resp = 2'b11;
    read_resp = 2'b11;
    read_data = '0;
    @(posedge clk_cfg);
    #(raise_at);
    idle_view = outputs();
    awvalid = offer_write;
    awaddr = write_addr;
    wvalid = offer_write;
    wdata = write_data;
    wstrb = 4'hF;
    arvalid = offer_read;
    araddr = read_addr;
    #(0.01);
    raised_view = outputs();
    #(last_at - raise_at - 0.01);
    closing_view = outputs();

    // Finish both transfers
    bready = 1'b1;
    rready = 1'b1;
    aw_done = !offer_write;
    w_done = !offer_write;
    b_done = !offer_write;
    ar_done = !offer_read;
    r_done = !offer_read;
    waited = 0;
    while (!(b_done && r_done)) begin
      @(posedge clk_cfg);
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      ar_taken = arvalid && arready;
      b_taken = aw_done && w_done && bvalid && bready;
      r_taken = ar_done && rvalid && rready;
      if (b_taken) write_resp = bresp;
      if (r_taken) begin
        read_resp = rresp;
        read_data = rdata;
      end
      #(DRIVE_DELAY);
      if (aw_taken) begin
        aw_done = 1'b1;
        awvalid = 1'b0;
      end
      if (w_taken) begin
        w_done = 1'b1;
        wvalid = 1'b0;
      end
      if (ar_taken) begin
        ar_done = 1'b1;
        arvalid = 1'b0;
      end
      if (b_taken) begin
        b_done = 1'b1;
        bready = 1'b0;
      end
      if (r_taken) begin
        r_done = 1'b1;
        rready = 1'b0;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("probe transfers not answered in %0d cycles", TIMEOUT_CYCLES));
        break;
      end
    end
    drop_valids();
    finished = b_done && r_done;
    busy = 1'b0;
  endtask

  // Hold one transfer while the other channel offers a stream back to back
  // The next stream transfer is offered in the cycle after the previous one
  // is accepted, so the front end sees both kinds every time it goes idle.
  task automatic stream_against(input bit stream_writes, input int count, input logic [11:0] write_addr,
                                input logic [31:0] write_data, input logic [11:0] read_addr,
                                output int stream_ahead, output bit held_done);
    int stream_sent;
    int stream_answered;
    bit aw_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    int waited;
    busy = 1'b1;
    stream_ahead = -1;
    held_done = 1'b0;
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    awvalid = 1'b1;
    awaddr = write_addr;
    wvalid = 1'b1;
    wdata = write_data;
    wstrb = 4'hF;
    bready = 1'b1;
    arvalid = 1'b1;
    araddr = read_addr;
    rready = 1'b1;
    stream_sent = 0;
    stream_answered = 0;
    waited = 0;
    while (!(held_done && stream_answered == count)) begin
      @(posedge clk_cfg);
      aw_taken = awvalid && awready && wvalid && wready;
      ar_taken = arvalid && arready;
      b_taken = bvalid && bready;
      r_taken = rvalid && rready;
      #(DRIVE_DELAY);

      // Count what the front end took
      if (aw_taken || ar_taken) begin
        accesses++;
        if (aw_taken == stream_writes) begin
          stream_sent++;
        end else begin
          stream_ahead = stream_sent;
        end
      end
      if (b_taken || r_taken) begin
        if (b_taken == stream_writes) begin
          stream_answered++;
        end else begin
          held_done = 1'b1;
        end
      end

      // Offer the next stream transfer, or drop the valid that was taken
      if (aw_taken) begin
        awvalid = stream_writes && (stream_sent < count);
        wvalid = awvalid;
        wdata = write_data + 32'(stream_sent);
      end
      if (ar_taken) begin
        arvalid = !stream_writes && (stream_sent < count);
      end

      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        report_error($sformatf("%0d of %0d streamed %s and the held %s not answered in %0d cycles",
                               count - stream_answered, count, stream_writes ? "writes" : "reads",
                               stream_writes ? "read" : "write", TIMEOUT_CYCLES));
        drop_valids();
        break;
      end
    end
    drop_valids();
    busy = 1'b0;
  endtask

endmodule
