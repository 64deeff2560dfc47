// Four-state reset testbench

`timescale 1ps/1ps

module xcheck_reset_tb;

  localparam int CLK_HALF = 588;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rst_por_n = 1'b0;

  logic         xts_req_valid = 1'b0;
  logic         xts_req_ready;
  logic [15:0]  xts_req_index = '0;
  logic [7:0]   xts_req_tag = '0;
  logic         xts_rsp_valid;
  logic         xts_rsp_ready = 1'b1;
  logic [7:0]   xts_rsp_tag;
  logic [2:0]   xts_rsp_status;
  logic [511:0] xts_rsp_key;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_op = '0;
  logic [15:0]  cmd_index = '0;
  logic         cmd_pin = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         cmd_rsp_valid;
  logic         cmd_rsp_ready = 1'b1;
  logic [2:0]   cmd_rsp_status;

  logic         dram_awvalid;
  logic         dram_awready = 1'b1;
  logic [39:0]  dram_awaddr;
  logic [7:0]   dram_awlen;
  logic         dram_wvalid;
  logic         dram_wready = 1'b1;
  logic [127:0] dram_wdata;
  logic         dram_wlast;
  logic         dram_bvalid = 1'b0;
  logic         dram_bready;
  logic [1:0]   dram_bresp = '0;
  logic         dram_arvalid;
  logic         dram_arready = 1'b1;
  logic [39:0]  dram_araddr;
  logic [7:0]   dram_arlen;
  logic         dram_rvalid = 1'b0;
  logic         dram_rready;
  logic [127:0] dram_rdata = '0;
  logic [1:0]   dram_rresp = '0;
  logic         dram_rlast = 1'b0;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr = '0;
  logic         cfg_wvalid = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic         cfg_bvalid;
  logic         cfg_bready = 1'b1;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr = '0;
  logic         cfg_rvalid;
  logic         cfg_rready = 1'b1;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic         ikey_valid = 1'b0;
  logic [255:0] ikey_key = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kse dut (.*);

  // Clocks with aligned rising edges
  always #CLK_HALF clk = ~clk;

  initial begin
    #CLK_HALF;
    forever begin
      clk_cfg = ~clk_cfg;
      #(2 * CLK_HALF);
    end
  end

  // Control outputs, which must never be unknown once the resets have ended
  logic        checking = 1'b0;
  int          cycle = 0;
  int          unknown_count = 0;
  int          ready_cycle = -1;
  logic [37:0] control;
  string       control_names [38] = '{
    "xts_req_ready", "xts_rsp_valid", "cmd_ready", "cmd_rsp_valid",
    "dram_awvalid", "dram_wvalid", "dram_wlast", "dram_bready", "dram_arvalid", "dram_rready",
    "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_bresp[1]", "cfg_bresp[0]",
    "cfg_arready", "cfg_rvalid", "cfg_rresp[1]", "cfg_rresp[0]",
    "scan_out[15]", "scan_out[14]", "scan_out[13]", "scan_out[12]", "scan_out[11]", "scan_out[10]",
    "scan_out[9]", "scan_out[8]", "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
    "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]",
    "xts_rsp_valid payload", "cmd_rsp_valid payload", "dram or cfg payload"};

  assign control = {
    xts_req_ready, xts_rsp_valid, cmd_ready, cmd_rsp_valid,
    dram_awvalid, dram_wvalid, dram_wlast, dram_bready, dram_arvalid, dram_rready,
    cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp,
    cfg_arready, cfg_rvalid, cfg_rresp,
    scan_out,
    xts_rsp_valid === 1'b1 ? ^{xts_rsp_tag, xts_rsp_status} : 1'b0,
    cmd_rsp_valid === 1'b1 ? ^cmd_rsp_status : 1'b0,
    ^{dram_awvalid === 1'b1 ? ^{dram_awaddr, dram_awlen} : 1'b0,
      dram_arvalid === 1'b1 ? ^{dram_araddr, dram_arlen} : 1'b0,
      cfg_rvalid === 1'b1 ? ^cfg_rdata : 1'b0}};

  // Count the unknowns before the first clock edge, to show that the run
  // starts from unknown flops
  initial begin
    int power_up_unknowns;
    #1;
    power_up_unknowns = 0;
    for (int bit_index = 0; bit_index < 38; bit_index++) begin
      if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
        power_up_unknowns++;
      end
    end
    $display("xcheck_reset: %0d of 38 control values unknown before the first clock edge", power_up_unknowns);
  end

  // Check in the middle of every core cycle
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      for (int bit_index = 0; bit_index < 38; bit_index++) begin
        if (control[37 - bit_index] !== 1'b0 && control[37 - bit_index] !== 1'b1) begin
          unknown_count++;
          if (unknown_count <= 20) begin
            $display("xcheck_reset: UNKNOWN %s = %b in cycle %0d", control_names[bit_index], control[37 - bit_index],
                     cycle);
          end
        end
      end
      if (ready_cycle < 0 && xts_req_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("xcheck_reset: xts_req_ready high in cycle %0d", cycle);
      end
    end
  end

  // Run a number of core cycles
  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Hold rst_n low for exactly four clk edges
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Hold rst_por_n low for exactly four clk edges, then let the walk run
  task automatic power_on_reset();
    @(negedge clk);
    rst_por_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_por_n = 1'b1;
    repeat (256) @(negedge clk);
  endtask

  // Hold rst_cfg_n low for exactly two clk_cfg edges
  task automatic cfg_reset();
    @(negedge clk);
    rst_cfg_n = 1'b0;
    repeat (2) @(posedge clk_cfg);
    @(negedge clk);
    rst_cfg_n = 1'b1;
  endtask

  // Give the internal key for one cycle
  task automatic give_key(input logic [255:0] key);
    @(negedge clk);
    ikey_valid = 1'b1;
    ikey_key = key;
    @(negedge clk);
    ikey_valid = 1'b0;
    ikey_key = '0;
  endtask

  // Write one AXI4-Lite register
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic taken;
    @(negedge clk);
    cfg_awvalid = 1'b1;
    cfg_wvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wdata = data;
    cfg_wstrb = 4'hf;
    do begin
      @(posedge clk_cfg);
      taken = cfg_awready;
    end while (taken !== 1'b1);
    @(negedge clk);
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    do @(posedge clk_cfg); while (cfg_bvalid !== 1'b1);
  endtask

  // Read one AXI4-Lite register
  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    logic taken;
    @(negedge clk);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    do begin
      @(posedge clk_cfg);
      taken = cfg_arready;
    end while (taken !== 1'b1);
    @(negedge clk);
    cfg_arvalid = 1'b0;
    do @(posedge clk_cfg); while (cfg_rvalid !== 1'b1);
    data = cfg_rdata;
  endtask

  // Stop a run that hangs
  initial begin
    #(2 * CLK_HALF * 5000);
    $display("xcheck_reset: ERROR: time-out in cycle %0d", cycle);
    $display("XCHECK ERROR");
    $finish;
  end

  logic [31:0] status;
  int          failures = 0;

  initial begin
    // Power up with the three resets low at their minimum lengths
    $display("xcheck_reset: power-up, rst_n and rst_por_n for 4 clk edges and rst_cfg_n for 2 clk_cfg edges");
    fork
      begin
        repeat (4) @(posedge clk);
        checking = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        rst_por_n = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_cfg);
        @(negedge clk);
        rst_cfg_n = 1'b1;
      end
    join
    $display("xcheck_reset: resets released in cycle %0d, checking every cycle from the last reset edge", cycle);
    run(300);

    // Take the internal key, then enable the engine and read STATUS
    $display("xcheck_reset: ikey_valid in cycle %0d", cycle);
    give_key(256'h603deb10_15ca71be_2b73aef0_857d7781_1f352c07_3b6108d7_2d9810a3_0914dff4);
    run(60);
    cfg_write(12'h000, 32'h1);
    cfg_read(12'h00C, status);
    $display("xcheck_reset: STATUS 0x%08h in cycle %0d", status, cycle);
    if (status[1:0] !== 2'b11) begin
      $display("xcheck_reset: FAIL: STATUS shows no KEY_READY and INIT_DONE, so the run did not reach an idle engine");
      failures++;
    end
    run(RUN_CYCLES - 360);
    $display("xcheck_reset: %0d cycles after power-up reset", cycle);

    // Apply each reset alone at its minimum length, still checking
    $display("xcheck_reset: rst_n alone in cycle %0d", cycle);
    core_reset();
    run(80);
    give_key(256'h603deb10_15ca71be_2b73aef0_857d7781_1f352c07_3b6108d7_2d9810a3_0914dff4);
    run(60);
    $display("xcheck_reset: rst_cfg_n alone in cycle %0d", cycle);
    cfg_reset();
    cfg_write(12'h000, 32'h1);
    run(100);
    $display("xcheck_reset: rst_por_n alone in cycle %0d, then the power-on walk", cycle);
    power_on_reset();
    give_key(256'h603deb10_15ca71be_2b73aef0_857d7781_1f352c07_3b6108d7_2d9810a3_0914dff4);
    run(60);
    cfg_write(12'h000, 32'h1);
    cfg_read(12'h00C, status);
    $display("xcheck_reset: STATUS 0x%08h in cycle %0d", status, cycle);
    if (status[1:0] !== 2'b11) begin
      $display("xcheck_reset: FAIL: STATUS shows no KEY_READY and INIT_DONE after the power-on reset");
      failures++;
    end
    run(100);

    if (ready_cycle < 0) begin
      $display("xcheck_reset: FAIL: xts_req_ready never rose, so the engine was never checked ready");
      failures++;
    end
    $display("xcheck_reset: %0d cycles, %0d unknown control values", cycle, unknown_count);
    if (unknown_count == 0 && failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", unknown_count + failures);
    end
    $finish;
  end

endmodule
