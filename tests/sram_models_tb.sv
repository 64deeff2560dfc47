// SRAM model test

`timescale 1ns / 1ps

module sram_models_tb;

  import kse_sram_fault_pkg::*;

  logic         clk;
  int           errors;

  logic         key_ce;
  logic         key_we;
  logic [7:0]   key_addr;
  logic [127:0] key_wd;
  logic [127:0] key_rd;

  logic         tag_ce;
  logic         tag_we;
  logic [5:0]   tag_addr;
  logic [20:0]  tag_wd;
  logic [20:0]  tag_rd;

  fakeram_256x128 u_key (
    .rd_out  (key_rd),
    .addr_in (key_addr),
    .we_in   (key_we),
    .wd_in   (key_wd),
    .clk     (clk),
    .ce_in   (key_ce)
  );

  fakeram7_64x21 u_tag (
    .rd_out  (tag_rd),
    .addr_in (tag_addr),
    .we_in   (tag_we),
    .wd_in   (tag_wd),
    .clk     (clk),
    .ce_in   (tag_ce)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive both macros for one cycle, between edges
  task automatic access(input logic ce, input logic we, input logic [7:0] addr,
                        input logic [127:0] key_data, input logic [20:0] tag_data);
    @(negedge clk);
    key_ce   = ce;
    key_we   = we;
    key_addr = addr;
    key_wd   = key_data;
    tag_ce   = ce;
    tag_we   = we;
    tag_addr = addr[5:0];
    tag_wd   = tag_data;
    @(posedge clk);
    #1;
  endtask

  task automatic check_key(input string what, input logic [127:0] expected);
    if (key_rd !== expected) begin
      $display("FAIL key %s: read %h, expected %h", what, key_rd, expected);
      errors++;
    end else begin
      $display("ok   key %s", what);
    end
  endtask

  task automatic check_tag(input string what, input logic [20:0] expected);
    if (tag_rd !== expected) begin
      $display("FAIL tag %s: read %h, expected %h", what, tag_rd, expected);
      errors++;
    end else begin
      $display("ok   tag %s", what);
    end
  endtask

  localparam logic [127:0] KEY_FIRST  = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
  localparam logic [127:0] KEY_SECOND = 128'h5A5A_0000_FFFF_1111_8000_0001_C3C3_0F0F;
  localparam logic [20:0]  TAG_FIRST  = 21'h1F_0F0F;
  localparam logic [20:0]  TAG_SECOND = 21'h00_A5A0;

  initial begin
    errors = 0;
    tag_flip_request = 1'b0;
    key_ce = 1'b0;
    key_we = 1'b0;
    key_addr = '0;
    key_wd = '0;
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = '0;
    tag_wd = '0;

    // Write two words to one address, read back the second
    $display("step: overwrite at address 0x25");
    access(1'b1, 1'b1, 8'h25, KEY_FIRST, TAG_FIRST);
    access(1'b1, 1'b1, 8'h25, KEY_SECOND, TAG_SECOND);
    check_key("read during write returns old word", KEY_FIRST);
    check_tag("read during write returns old word", TAG_FIRST);
    access(1'b1, 1'b0, 8'h25, '0, '0);
    check_key("second write replaces first", KEY_SECOND);
    check_tag("second write replaces first", TAG_SECOND);

    // Check that a neighbour address is untouched
    $display("step: neighbour address 0x26");
    access(1'b1, 1'b1, 8'h26, ~KEY_SECOND, ~TAG_SECOND);
    access(1'b1, 1'b0, 8'h25, '0, '0);
    check_key("address 0x25 kept", KEY_SECOND);
    check_tag("address 0x25 kept", TAG_SECOND);

    // Drop chip enable for one cycle
    $display("step: chip enable low");
    access(1'b0, 1'b0, 8'h25, '0, '0);
    check_key("unknown after ce low", 'x);
    check_tag("unknown after ce low", 'x);
    access(1'b1, 1'b0, 8'h26, '0, '0);
    check_key("valid again after ce high", ~KEY_SECOND);
    check_tag("valid again after ce high", ~TAG_SECOND);

    // Flip one tag bit through the fault package
    $display("step: tag fault injection");
    @(negedge clk);
    tag_flip_set = 32'h25;
    tag_flip_bit = 32'd20;
    tag_flip_request = 1'b1;
    access(1'b0, 1'b0, 8'h00, '0, '0);
    if (tag_flip_request) begin
      $display("FAIL tag fault request not cleared");
      errors++;
    end
    access(1'b1, 1'b0, 8'h25, '0, '0);
    check_tag("bit 20 flipped", TAG_SECOND ^ 21'h10_0000);

    if (errors == 0) begin
      $display("SRAM MODELS PASS");
    end else begin
      $display("SRAM MODELS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
