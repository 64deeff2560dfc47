// Teramo-KSE top-level testbench

`timescale 1ns/1ps

module kse_tb;

  import kse_pkg::*;

  localparam string VECTOR_FILE = "tests/cases/kse_gcm_vectors.hex";
  localparam int    VECTOR_COUNT = 8;
  localparam string HASH_VECTOR_FILE = "tests/cases/kse_ghash_vectors.hex";
  localparam int    HASH_VECTOR_MAX = 16;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int    HIT_LATENCY_LIMIT = 12;

  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_TABLE_BASE_LO = 12'h004;
  localparam logic [11:0] REG_TABLE_BASE_HI = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_ERRORS        = 12'h010;
  localparam logic [11:0] REG_HIT_COUNT     = 12'h014;
  localparam logic [11:0] REG_MISS_COUNT    = 12'h018;
  localparam logic [11:0] REG_SPILL_COUNT   = 12'h01C;
  localparam logic [11:0] REG_RELOAD_COUNT  = 12'h020;
  localparam logic [11:0] REG_PARITY_SET    = 12'h024;
  localparam logic [11:0] REG_ID            = 12'h028;
  // Expected ID register, the one constant that a metal revision changes:
  // 0x4B5345, then the all-layer revision (2) and the metal revision (0)
  localparam logic [31:0] BLOCK_ID          = 32'h4B53_4520;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Run options
  string  test_name;
  int     seed;
  real    period_ns;
  longint watchdog_cycles;

  // Clocks: clk_cfg toggles on every clk rising edge, so its rising edges line up with clk
  logic clk;
  logic clk_cfg;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.1765;
    end
    clk = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Block inputs
  logic         rst_n;
  logic         rst_cfg_n;
  logic         rst_por_n;
  logic         xts_req_valid;
  logic [15:0]  xts_req_index;
  logic [7:0]   xts_req_tag;
  logic         xts_rsp_ready;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [15:0]  cmd_index;
  logic         cmd_pin;
  logic [127:0] cmd_data;
  logic         cmd_last;
  logic         cmd_rsp_ready;
  logic         ikey_valid;
  logic [255:0] ikey_key;
  logic         scan_en;
  logic [15:0]  scan_in;

  // Block outputs
  logic         xts_req_ready;
  logic         xts_rsp_valid;
  logic [7:0]   xts_rsp_tag;
  logic [2:0]   xts_rsp_status;
  logic [511:0] xts_rsp_key;
  logic         cmd_ready;
  logic         cmd_rsp_valid;
  logic [2:0]   cmd_rsp_status;
  logic [15:0]  scan_out;

  // DRAM bus
  logic         dram_awvalid, dram_awready;
  logic [39:0]  dram_awaddr;
  logic [7:0]   dram_awlen;
  logic         dram_wvalid, dram_wready;
  logic [127:0] dram_wdata;
  logic         dram_wlast;
  logic         dram_bvalid, dram_bready;
  logic [1:0]   dram_bresp;
  logic         dram_arvalid, dram_arready;
  logic [39:0]  dram_araddr;
  logic [7:0]   dram_arlen;
  logic         dram_rvalid, dram_rready;
  logic [127:0] dram_rdata;
  logic [1:0]   dram_rresp;
  logic         dram_rlast;

  // A read beat that no burst asked for, which only the scan lock tests drive
  logic         model_rvalid, model_rlast;
  logic         stray_rvalid = 1'b0;

  assign dram_rvalid = model_rvalid || stray_rvalid;
  assign dram_rlast = model_rlast || stray_rvalid;

  // The engine's reset, which the DRAM and AXI4-Lite models follow
  logic         engine_rst_n;

  assign engine_rst_n = rst_n && rst_por_n;

  // A shift in progress: scan_en high while the scan lock is clear
  logic         scan_shifting;

  // AXI4-Lite bus
  logic         cfg_awvalid, cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid, cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid, cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid, cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid, cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  kse dut (
    .clk            (clk),
    .clk_cfg        (clk_cfg),
    .rst_n          (rst_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_por_n      (rst_por_n),
    .xts_req_valid  (xts_req_valid),
    .xts_req_ready  (xts_req_ready),
    .xts_req_index  (xts_req_index),
    .xts_req_tag    (xts_req_tag),
    .xts_rsp_valid  (xts_rsp_valid),
    .xts_rsp_ready  (xts_rsp_ready),
    .xts_rsp_tag    (xts_rsp_tag),
    .xts_rsp_status (xts_rsp_status),
    .xts_rsp_key    (xts_rsp_key),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_index      (cmd_index),
    .cmd_pin        (cmd_pin),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .cmd_rsp_valid  (cmd_rsp_valid),
    .cmd_rsp_ready  (cmd_rsp_ready),
    .cmd_rsp_status (cmd_rsp_status),
    .dram_awvalid   (dram_awvalid),
    .dram_awready   (dram_awready),
    .dram_awaddr    (dram_awaddr),
    .dram_awlen     (dram_awlen),
    .dram_wvalid    (dram_wvalid),
    .dram_wready    (dram_wready),
    .dram_wdata     (dram_wdata),
    .dram_wlast     (dram_wlast),
    .dram_bvalid    (dram_bvalid),
    .dram_bready    (dram_bready),
    .dram_bresp     (dram_bresp),
    .dram_arvalid   (dram_arvalid),
    .dram_arready   (dram_arready),
    .dram_araddr    (dram_araddr),
    .dram_arlen     (dram_arlen),
    .dram_rvalid    (dram_rvalid),
    .dram_rready    (dram_rready),
    .dram_rdata     (dram_rdata),
    .dram_rresp     (dram_rresp),
    .dram_rlast     (dram_rlast),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .ikey_valid     (ikey_valid),
    .ikey_key       (ikey_key),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  kse_tb_dram u_dram (
    .clk     (clk),
    .rst_n   (engine_rst_n),
    .scan_en (scan_shifting),
    .awvalid (dram_awvalid),
    .awready (dram_awready),
    .awaddr  (dram_awaddr),
    .awlen   (dram_awlen),
    .wvalid  (dram_wvalid),
    .wready  (dram_wready),
    .wdata   (dram_wdata),
    .wlast   (dram_wlast),
    .bvalid  (dram_bvalid),
    .bready  (dram_bready),
    .bresp   (dram_bresp),
    .arvalid (dram_arvalid),
    .arready (dram_arready),
    .araddr  (dram_araddr),
    .arlen   (dram_arlen),
    .rvalid  (model_rvalid),
    .rready  (dram_rready),
    .rdata   (dram_rdata),
    .rresp   (dram_rresp),
    .rlast   (model_rlast)
  );

  kse_tb_axil u_cfg (
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .rst_n     (engine_rst_n),
    .awvalid   (cfg_awvalid),
    .awready   (cfg_awready),
    .awaddr    (cfg_awaddr),
    .wvalid    (cfg_wvalid),
    .wready    (cfg_wready),
    .wdata     (cfg_wdata),
    .wstrb     (cfg_wstrb),
    .bvalid    (cfg_bvalid),
    .bready    (cfg_bready),
    .bresp     (cfg_bresp),
    .arvalid   (cfg_arvalid),
    .arready   (cfg_arready),
    .araddr    (cfg_araddr),
    .rvalid    (cfg_rvalid),
    .rready    (cfg_rready),
    .rdata     (cfg_rdata),
    .rresp     (cfg_rresp)
  );

  `include "kse_tb_checks.svh"
  `include "kse_tb_tests.svh"
  `include "kse_tb_corners.svh"

endmodule
