// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  // Chain count, shift length, secret flop count and the internal key
  `include "scan_shift_config.svh"

  localparam int HALF_PERIOD = 5000;

  logic         clk = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         shift_clocks = 1'b0;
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

  // Run clk_cfg at half of clk in functional mode and in phase with it for shift
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    clk_cfg = shift_clocks ? 1'b1 : ~clk_cfg;
    #HALF_PERIOD;
    clk = 1'b0;
    if (shift_clocks) begin
      clk_cfg = 1'b0;
    end
  end

`ifndef POR_CLEAR
  // Tap the secret flops
  logic [SECRET_COUNT-1:0] secret_bits;
  `include "scan_shift_taps.svh"
`endif

  logic [15:0]             patterns [0:PATTERN_WORDS-1];
  logic [SHIFT_CYCLES-1:0] streams [0:CHAIN_COUNT-1];
  int                      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Give the internal key for one cycle and let H be computed
  task automatic give_key(input logic [255:0] key);
    $display("scan_shift: internal key given in cycle %0d", cycle);
    ikey_valid = 1'b1;
    ikey_key = key;
    @(negedge clk);
    ikey_valid = 1'b0;
    ikey_key = '0;
  endtask

  // Power-on reset and the 256-cycle walk, with every key input held low
  task automatic power_on_reset();
    $display("scan_shift: power-on reset in cycle %0d", cycle);
    rst_por_n = 1'b0;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_por_n = 1'b1;
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (256 + 16) @(negedge clk);
    $display("scan_shift: power-on walk over in cycle %0d", cycle);
  endtask

  // Shift every chain from the pattern file and record scan_out
  // Switch while clk_cfg is low, so that chain 15 also shifts at the first edge.
  // A held reset drops rst_n at the same time as scan_en rises, so that no
  // functional edge sees it.
  task automatic shift(input string label, input int first, input bit hold_reset);
    while (clk_cfg !== 1'b0) begin
      @(negedge clk);
    end
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    if (hold_reset) begin
      rst_n = 1'b0;
    end
    $display("scan_shift: %s shift of %0d cycles on %0d chains from cycle %0d", label, SHIFT_CYCLES, CHAIN_COUNT, cycle);
    for (int step = 0; step < SHIFT_CYCLES; step++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        streams[chain][step] = scan_out[chain];
      end
      scan_in = patterns[first + step];
      @(negedge clk);
      if (step % 200 == 199) begin
        $display("scan_shift: %0d shift cycles done", step + 1);
      end
    end
  endtask

  // Leave shift mode after the secret flops have been read
  task automatic end_shift();
    scan_en = 1'b0;
    shift_clocks = 1'b0;
    scan_in = '0;
    repeat (16) @(negedge clk);
  endtask

`ifndef POR_CLEAR
  // Stop a run that hangs
  initial begin
    #(2 * HALF_PERIOD * (2 * SHIFT_CYCLES + 3000));
    $display("scan_shift: ERROR: time-out in cycle %0d", cycle);
    $display("SCAN_SHIFT ERROR");
    $finish;
  end

  initial begin
    string pattern_file;
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $display("scan_shift: ERROR: no +patterns= file");
      $display("SCAN_SHIFT ERROR");
      $finish;
    end
    $readmemh(pattern_file, patterns);

    // Tester sequence: power-on reset, walk, then shift with the lock clear
    power_on_reset();
    $display("SECRET_BEFORE %b", secret_bits);
    shift("unlocked", 0, 1'b0);
    $display("SECRET_AFTER %b", secret_bits);
    end_shift();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("STREAM %0d %b", chain, streams[chain]);
    end

    // Power-on reset again, take the internal key, which sets the lock, and
    // let H be computed. A full shift must then leave every scan_out low.
    power_on_reset();
    give_key(INTERNAL_KEY);
    repeat (60) @(negedge clk);
    $display("SECRET_LOCKED_BEFORE %b", secret_bits);
    shift("locked", 0, 1'b0);
    $display("SECRET_LOCKED_AFTER %b", secret_bits);
    end_shift();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("LOCKED_STREAM %0d %b", chain, streams[chain]);
    end
    $display("SCAN_SHIFT DONE");
    $finish;
  end

`else
  // Taps on the listed flops, the capture state, the lock and the key SRAMs
  logic [LISTED_COUNT-1:0]     listed_bits;
  logic [CAPTURE_COUNT-1:0]    capture_bits;
  logic                        lock_bit;
  wire  [KEY_SRAMS-1:0]        key_ce;
  wire  [KEY_SRAMS-1:0]        key_we;
  wire  [KEY_SRAMS-1:0][7:0]   key_address;
  wire  [KEY_SRAMS-1:0][127:0] key_read;
  logic [127:0]                key_rows [0:KEY_SRAMS*256+KEY_SRAMS-1];
  `include "scan_por_clear_taps.svh"

  // Follow the key SRAMs and the lock from the power-on reset to the capture.
  // Edge 0 is the first edge that samples rst_por_n high, so it ends walk cycle 0.
  bit watching = 1'b0;
  int walk_edge = -1;
  int lock_clear_edge = -1;
  int writes [0:KEY_SRAMS-1];
  int reads [0:KEY_SRAMS-1];
  int last_write_edge [0:KEY_SRAMS-1];
  int last_read_edge [0:KEY_SRAMS-1];
  int last_read_row [0:KEY_SRAMS-1];
  int late_accesses [0:KEY_SRAMS-1];

  always @(posedge clk) begin
    if (watching) begin
      if (rst_por_n !== 1'b1) begin
        walk_edge = -1;
        lock_clear_edge = -1;
        for (int sram = 0; sram < KEY_SRAMS; sram++) begin
          writes[sram] = 0;
          reads[sram] = 0;
          last_write_edge[sram] = -1;
          last_read_edge[sram] = -1;
          last_read_row[sram] = -1;
          late_accesses[sram] = 0;
        end
      end else begin
        if (lock_clear_edge < 0 && lock_bit === 1'b0) begin
          lock_clear_edge = walk_edge;
        end
        walk_edge++;
        for (int sram = 0; sram < KEY_SRAMS; sram++) begin
          if (key_ce[sram] !== 1'b0) begin
            if (lock_clear_edge >= 0) begin
              late_accesses[sram]++;
            end else if (key_we[sram] === 1'b1) begin
              writes[sram]++;
              last_write_edge[sram] = walk_edge;
            end else begin
              reads[sram]++;
              last_read_edge[sram] = walk_edge;
              last_read_row[sram] = key_address[sram];
            end
          end
        end
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(2 * HALF_PERIOD * (4 * SHIFT_CYCLES + WALK_CYCLES + 3000));
    $display("scan_shift: ERROR: time-out in cycle %0d", cycle);
    $display("SCAN_SHIFT ERROR");
    $finish;
  end

  task automatic print_streams(input string label);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%s %0d %b", label, chain, streams[chain]);
    end
  endtask

  task automatic print_key_reads(input string label);
    for (int sram = 0; sram < KEY_SRAMS; sram++) begin
      $display("%s %0d %h", label, sram, key_read[sram]);
    end
  endtask

  initial begin
    string pattern_file;
    string row_file;
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("key_rows=%s", row_file)) begin
      $display("scan_shift: ERROR: no +patterns= or +key_rows= file");
      $display("SCAN_SHIFT ERROR");
      $finish;
    end
    $readmemh(pattern_file, patterns);
    $readmemh(row_file, key_rows);

    // Bring the block up with the tester sequence
    power_on_reset();
    $display("LOCK_BRINGUP %b", lock_bit);

    // Fill every listed flop with one, and every other flop at random
    shift("fill", 0, 1'b0);
    scan_en = 1'b0;
    shift_clocks = 1'b0;
    scan_in = '0;
    print_streams("FILL_STREAM");
    $display("LISTED_FILLED %b", listed_bits);

    // Write a key into every row and leave row LAST_READ_ROW on each output
    for (int sram = 0; sram < KEY_SRAMS; sram++) begin
      for (int row = 0; row < 256; row++) begin
        set_key_row(sram, row, key_rows[256 * sram + row]);
      end
      set_key_read(sram, key_rows[256 * sram + LAST_READ_ROW]);
    end
    #1;
    print_key_reads("KEY_READ_BEFORE_RESET");

    // Leave key words on the data inputs with their valids low, as a key
    // manager or command processor may, so that a register that samples
    // them in every cycle shows up
    ikey_key = HELD_IKEY_KEY;
    cmd_data = HELD_CMD_DATA;
    dram_rdata = HELD_DRAM_DATA;
    $display("scan_shift: key words held on ikey_key, cmd_data and dram_rdata with their valids low");

    // Power-on reset alone at its minimum length, then the walk
    $display("scan_shift: rst_por_n low for %0d cycles from cycle %0d", POR_CYCLES, cycle);
    watching = 1'b1;
    rst_por_n = 1'b0;
    repeat (POR_CYCLES) @(negedge clk);
    rst_por_n = 1'b1;
    repeat (WALK_CYCLES + 8) @(negedge clk);
    $display("scan_shift: walk of %0d cycles and 8 more over in cycle %0d", WALK_CYCLES, cycle);
    $display("LOCK_AFTER_WALK %b", lock_bit);

    // Read every listed flop out, and shift in the capture state. rst_n is
    // held low from here on, so that no key SRAM is accessed and each output
    // keeps what the walk left on it.
    shift("after the power-on reset", SHIFT_CYCLES, 1'b1);
    print_streams("CLEAR_STREAM");

    // Capture once into S5 from the key SRAM outputs
    $display("CAPTURE_STATE %b", capture_bits);
    print_key_reads("KEY_READ_AT_CAPTURE");
    scan_en = 1'b0;
    $display("scan_shift: capture in cycle %0d", cycle);
    @(negedge clk);
    watching = 1'b0;
    $display("LOCK_CLEAR_EDGE %0d", lock_clear_edge);
    for (int sram = 0; sram < KEY_SRAMS; sram++) begin
      $display("WALK %0d %0d %0d %0d %0d %0d %0d", sram, writes[sram], last_write_edge[sram], reads[sram],
               last_read_edge[sram], last_read_row[sram], late_accesses[sram]);
    end
    shift("after the capture", 2 * SHIFT_CYCLES, 1'b1);
    print_streams("CAPTURE_STREAM");

    // Capture again with a known word held on each output, to show that the
    // state loads S5 from the key SRAMs
    for (int sram = 0; sram < KEY_SRAMS; sram++) begin
      set_key_read(sram, key_rows[256 * KEY_SRAMS + sram]);
    end
    #1;
    $display("CONTROL_STATE %b", capture_bits);
    print_key_reads("KEY_READ_AT_CONTROL");
    scan_en = 1'b0;
    $display("scan_shift: control capture in cycle %0d", cycle);
    @(negedge clk);
    shift("after the control capture", 3 * SHIFT_CYCLES, 1'b1);
    print_streams("CONTROL_STREAM");
    end_shift();
    rst_n = 1'b1;
    ikey_key = '0;
    cmd_data = '0;
    dram_rdata = '0;
    $display("SCAN_SHIFT DONE");
    $finish;
  end
`endif

endmodule
