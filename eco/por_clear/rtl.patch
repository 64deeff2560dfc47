diff -ruN a/rtl/kse.sv b/rtl/kse.sv
--- a/rtl/kse.sv	2026-12-27 19:54:42.501703729 +0000
+++ b/rtl/kse.sv	2026-12-27 19:57:51.217913451 +0000
@@ -93,8 +93,10 @@
   // the chain ends when the chains are stitched after synthesis.
   logic scan_en_internal;
   logic scan_used;
+  logic por_clear;
   logic power_walk;
-  logic walk_last;
+  logic walk_read;
+  logic walk_read_keys;
   logic walk_keys;
   logic [7:0] walk_row;
 
@@ -106,10 +108,12 @@
     .ikey_valid       (ikey_valid),
     .cmd_valid        (cmd_valid),
     .dram_rvalid      (dram_rvalid),
-    .walk_last        (walk_last),
+    .walk_read        (walk_read),
     .scan_tail        (16'd0),
     .scan_en_internal (scan_en_internal),
     .scan_used        (scan_used),
+    .por_clear        (por_clear),
+    .walk_read_keys   (walk_read_keys),
     .scan_out         (scan_out)
   );
 
@@ -240,7 +244,7 @@
     .init_done       (init_done),
     .init_done_next  (init_done_next),
     .power_walk      (power_walk),
-    .walk_last       (walk_last),
+    .walk_read       (walk_read),
     .walk_keys       (walk_keys),
     .walk_row        (walk_row),
     .access_read     (tag_read),
@@ -282,7 +286,9 @@
     .clk            (clk),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en_internal),
+    .por_clear      (por_clear),
     .walk_keys      (walk_keys),
+    .walk_read      (walk_read_keys),
     .walk_row       (walk_row),
     .access_read    (key_read),
     .access_write   (key_write),
@@ -347,6 +353,7 @@
     .clk                     (clk),
     .rst_n                   (core_rst_n),
     .scan_en                 (scan_en_internal),
+    .por_clear               (por_clear),
     .init_done               (init_done),
     .port_open_next          (port_open_next),
     .xts_req_valid           (xts_req_valid),
@@ -446,6 +453,7 @@
     .clk                     (clk),
     .rst_n                   (core_rst_n),
     .scan_en                 (scan_en_internal),
+    .por_clear               (por_clear),
     .port_open_next          (port_open_next),
     .cmd_valid               (cmd_valid),
     .cmd_ready               (cmd_ready),
@@ -587,6 +595,7 @@
     .rst_n            (core_rst_n),
     .rst_por_n        (rst_por_n),
     .scan_en          (scan_en_internal),
+    .por_clear        (por_clear),
     .spill_capture    (spill_capture),
     .spill_key        (s5_key),
     .spill_index      (spill_index),
@@ -645,6 +654,7 @@
     .rst_n          (core_rst_n),
     .rst_por_n      (rst_por_n),
     .scan_en        (scan_en_internal),
+    .por_clear      (por_clear),
     .power_walk     (power_walk),
     .scan_used      (scan_used),
     .ikey_valid     (ikey_valid),
diff -ruN a/rtl/kse_aes.sv b/rtl/kse_aes.sv
--- a/rtl/kse_aes.sv	2026-12-27 19:54:42.502174961 +0000
+++ b/rtl/kse_aes.sv	2026-12-27 19:54:42.584715427 +0000
@@ -5,6 +5,7 @@
   input  logic         rst_n,
   input  logic         rst_por_n,
   input  logic         scan_en,
+  input  logic         por_clear,
   input  logic [255:0] key,
   input  logic         start,
   input  logic [127:0] block_in,
@@ -120,12 +121,16 @@
   kse_clock_gate u_state_gate (
     .clk       (clk),
     .enable    (start | busy_q),
-    .scan_en   (scan_en),
+    .scan_en   (scan_en | por_clear),
     .gated_clk (state_clk)
   );
 
   always_ff @(posedge state_clk) begin
-    state_q <= state_d;
+    if (por_clear) begin
+      state_q <= '0;
+    end else begin
+      state_q <= state_d;
+    end
   end
 
   // Expand the key one round ahead
diff -ruN a/rtl/kse_cmd.sv b/rtl/kse_cmd.sv
--- a/rtl/kse_cmd.sv	2026-12-27 19:54:42.502641756 +0000
+++ b/rtl/kse_cmd.sv	2026-12-27 19:54:42.584905570 +0000
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         por_clear,
   input  logic         port_open_next,
 
   input  logic         cmd_valid,
@@ -190,12 +191,16 @@
     kse_clock_gate u_beat_gate (
       .clk       (clk),
       .enable    (beat_load),
-      .scan_en   (scan_en),
+      .scan_en   (scan_en | por_clear),
       .gated_clk (beat_clk)
     );
 
     always_ff @(posedge beat_clk) begin
-      data_q <= cmd_data;
+      if (por_clear) begin
+        data_q <= '0;
+      end else begin
+        data_q <= cmd_data;
+      end
     end
 
     assign install_data[128*beat +: 128] = data_q;
diff -ruN a/rtl/kse_gcm.sv b/rtl/kse_gcm.sv
--- a/rtl/kse_gcm.sv	2026-12-27 19:54:42.502778550 +0000
+++ b/rtl/kse_gcm.sv	2026-12-27 19:54:42.585107661 +0000
@@ -5,6 +5,7 @@
   input  logic         rst_n,
   input  logic         rst_por_n,
   input  logic         scan_en,
+  input  logic         por_clear,
   input  logic         power_walk,
   input  logic         scan_used,
   input  logic         ikey_valid,
@@ -87,13 +88,19 @@
   assign hash_key_load = rst_n && hash_busy_q && !hash_start_q && aes_done;
 
   // Compare the port with the held key in 16-bit groups
-  // The groups are registered in every cycle and ORed in the cycle after a
-  // take, because the 256-bit compare from the port in one cycle left little
-  // slack. The case inequality lets a four-state simulation that starts from
+  // The groups are registered and ORed in the cycle after a take, because
+  // the 256-bit compare from the port in one cycle left little slack. They
+  // load only while ikey_valid is high, so the edge that first brings key
+  // information into them also sets the scan lock, and a take always loads
+  // them. The case inequality lets a four-state simulation that starts from
   // an unknown key register report a change instead of an unknown.
   always_ff @(posedge clk) begin
-    for (int group = 0; group < 16; group++) begin
-      key_differs_q[group] <= ikey_key[16*group +: 16] !== secret_key_q[16*group +: 16];
+    if (por_clear) begin
+      key_differs_q <= '0;
+    end else if (ikey_valid) begin
+      for (int group = 0; group < 16; group++) begin
+        key_differs_q[group] <= ikey_key[16*group +: 16] !== secret_key_q[16*group +: 16];
+      end
     end
   end
 
@@ -193,6 +200,7 @@
     .rst_n     (rst_n),
     .rst_por_n (rst_por_n),
     .scan_en   (scan_en),
+    .por_clear (por_clear),
     .key       (secret_key_q),
     .start     (aes_start),
     .block_in  (aes_block_in),
@@ -228,6 +236,7 @@
     .rst_n         (rst_n),
     .rst_por_n     (rst_por_n),
     .scan_en       (scan_en),
+    .por_clear     (por_clear),
     .hash_key_load (hash_key_load),
     .hash_key      (aes_block_out),
     .start         (ghash_start),
diff -ruN a/rtl/kse_ghash.sv b/rtl/kse_ghash.sv
--- a/rtl/kse_ghash.sv	2026-12-27 19:54:42.502926491 +0000
+++ b/rtl/kse_ghash.sv	2026-12-27 19:54:42.585301480 +0000
@@ -5,6 +5,7 @@
   input  logic         rst_n,
   input  logic         rst_por_n,
   input  logic         scan_en,
+  input  logic         por_clear,
   input  logic         hash_key_load,
   input  logic [127:0] hash_key,
   input  logic         start,
@@ -147,13 +148,18 @@
   kse_clock_gate u_datapath_gate (
     .clk       (clk),
     .enable    (start | busy_q),
-    .scan_en   (scan_en),
+    .scan_en   (scan_en | por_clear),
     .gated_clk (datapath_clk)
   );
 
   always_ff @(posedge datapath_clk) begin
-    operand_q     <= operand_d;
-    accumulator_q <= accumulator_d;
+    if (por_clear) begin
+      operand_q     <= '0;
+      accumulator_q <= '0;
+    end else begin
+      operand_q     <= operand_d;
+      accumulator_q <= accumulator_d;
+    end
   end
 
 endmodule
diff -ruN a/rtl/kse_key_store.sv b/rtl/kse_key_store.sv
--- a/rtl/kse_key_store.sv	2026-12-27 19:54:42.503076234 +0000
+++ b/rtl/kse_key_store.sv	2026-12-27 19:54:42.585489700 +0000
@@ -4,8 +4,10 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         por_clear,
 
   input  logic         walk_keys,
+  input  logic         walk_read,
   input  logic [7:0]   walk_row,
 
   input  logic         access_read,
@@ -18,7 +20,10 @@
   output logic [511:0] s5_key
 );
 
-  // Clear every row in the power-on walk
+  // Clear every row in the power-on walk, then read once
+  // The read in the cycle after the walk replaces each macro's output, which
+  // can keep the last key read through all the writes. No access reaches
+  // the key SRAMs in that cycle, and every row is zero.
   logic [7:0]   sram_address;
   logic [127:0] sram_data;
 
@@ -33,7 +38,7 @@
     logic [127:0] key_q;
 
     assign write_enable = walk_keys | access_write[stripe];
-    assign chip_enable = rst_n & (access_read | write_enable);
+    assign chip_enable = (rst_n & (access_read | write_enable)) | walk_read;
 
     kse_key_sram u_key_sram (
       .clk          (clk),
@@ -48,12 +53,16 @@
     kse_clock_gate u_key_gate (
       .clk       (clk),
       .enable    (s4_capture),
-      .scan_en   (scan_en),
+      .scan_en   (scan_en | por_clear),
       .gated_clk (key_clk)
     );
 
     always_ff @(posedge key_clk) begin
-      key_q <= s4_read ? read_data : 128'd0;
+      if (por_clear) begin
+        key_q <= '0;
+      end else begin
+        key_q <= s4_read ? read_data : 128'd0;
+      end
     end
 
     assign s5_key[128*stripe +: 128] = key_q;
diff -ruN a/rtl/kse_lookup.sv b/rtl/kse_lookup.sv
--- a/rtl/kse_lookup.sv	2026-12-27 19:54:42.503232987 +0000
+++ b/rtl/kse_lookup.sv	2026-12-27 19:54:42.585694936 +0000
@@ -6,6 +6,7 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         por_clear,
   input  logic         init_done,
   input  logic         port_open_next,
 
@@ -661,7 +662,7 @@
   kse_clock_gate u_rsp_gate (
     .clk       (clk),
     .enable    (rsp_load),
-    .scan_en   (scan_en),
+    .scan_en   (scan_en | por_clear),
     .gated_clk (rsp_clk)
   );
 
@@ -690,7 +691,9 @@
 
   for (genvar stripe = 0; stripe < 4; stripe++) begin : g_rsp_key
     always_ff @(posedge rsp_clk) begin
-      if (rsp_from_buffer_q[stripe]) begin
+      if (por_clear) begin
+        rsp_key_q[128*stripe +: 128] <= '0;
+      end else if (rsp_from_buffer_q[stripe]) begin
         rsp_key_q[128*stripe +: 128] <= buffer_key[rsp_slot_q[stripe]][128*stripe +: 128];
       end else begin
         rsp_key_q[128*stripe +: 128] <= s5_key[128*stripe +: 128];
@@ -708,12 +711,16 @@
     kse_clock_gate u_buffer_gate (
       .clk       (clk),
       .enable    (buffer_load),
-      .scan_en   (scan_en),
+      .scan_en   (scan_en | por_clear),
       .gated_clk (buffer_clk)
     );
 
     always_ff @(posedge buffer_clk) begin
-      key_q <= s5_key;
+      if (por_clear) begin
+        key_q <= '0;
+      end else begin
+        key_q <= s5_key;
+      end
     end
 
     assign buffer_key[slot] = key_q;
diff -ruN a/rtl/kse_scan_lock.sv b/rtl/kse_scan_lock.sv
--- a/rtl/kse_scan_lock.sv	2026-12-27 19:54:42.503599003 +0000
+++ b/rtl/kse_scan_lock.sv	2026-12-27 19:57:51.217436541 +0000
@@ -8,10 +8,12 @@
   input  logic        ikey_valid,
   input  logic        cmd_valid,
   input  logic        dram_rvalid,
-  input  logic        walk_last,
+  input  logic        walk_read,
   input  logic [15:0] scan_tail,
   output logic        scan_en_internal,
   output logic        scan_used,
+  output logic        por_clear,
+  output logic        walk_read_keys,
   output logic [15:0] scan_out
 );
 
@@ -20,6 +22,7 @@
   logic noscan_relock_q;
   logic noscan_scan_used_q;
   logic noscan_cfg_lock_q;
+  logic noscan_por_q;
   logic key_input;
 
   // Set the lock on every input that can bring key material in
@@ -33,7 +36,7 @@
       noscan_relock_q    <= 1'b0;
       noscan_scan_used_q <= 1'b0;
     end else begin
-      noscan_lock_q      <= key_input | (noscan_lock_q & ~(walk_last & ~noscan_relock_q));
+      noscan_lock_q      <= key_input | (noscan_lock_q & ~(walk_read & ~noscan_relock_q));
       noscan_relock_q    <= noscan_relock_q | key_input;
       noscan_scan_used_q <= noscan_scan_used_q | (scan_en & ~noscan_lock_q);
     end
@@ -46,6 +49,25 @@
 
   assign scan_used = noscan_scan_used_q;
 
+  // The walk's read reaches the key SRAMs only while the lock is set
+  // The walk flag is a scan flop, so once the lock has cleared a shift can
+  // make walk_read pulse. With the tester's rst_n held low no other access
+  // reaches the key SRAMs in a shift, and this keeps the walk's read from
+  // doing so either. The lock is set from the first edge that samples
+  // rst_por_n low until the edge of the read, so the read itself always
+  // passes.
+  assign walk_read_keys = walk_read & noscan_lock_q;
+
+  // Register the power-on reset for the data register clears
+  // The clears take this copy rather than the port, whose input budget the
+  // control flops already use up. It stays off the chains, so no shift can
+  // hold a clear off, and it lags rst_por_n by one cycle.
+  always_ff @(posedge clk) begin
+    noscan_por_q <= rst_por_n;
+  end
+
+  assign por_clear = ~noscan_por_q;
+
   // Mask the scan enable
   kse_fixed_and u_enable_gate (
     .a (scan_en),
diff -ruN a/rtl/kse_spill_ctrl.sv b/rtl/kse_spill_ctrl.sv
--- a/rtl/kse_spill_ctrl.sv	2026-12-27 19:54:42.503633664 +0000
+++ b/rtl/kse_spill_ctrl.sv	2026-12-27 19:54:42.586131526 +0000
@@ -7,6 +7,7 @@
   input  logic         rst_n,
   input  logic         rst_por_n,
   input  logic         scan_en,
+  input  logic         por_clear,
 
   input  logic         spill_capture,
   input  logic [511:0] spill_key,
@@ -221,12 +222,16 @@
     kse_clock_gate u_spill_gate (
       .clk       (clk),
       .enable    (block_load),
-      .scan_en   (scan_en),
+      .scan_en   (scan_en | por_clear),
       .gated_clk (block_clk)
     );
 
     always_ff @(posedge block_clk) begin
-      block_q <= spill_capture ? spill_key[128*block +: 128] : gcm_blk_data;
+      if (por_clear) begin
+        block_q <= '0;
+      end else begin
+        block_q <= spill_capture ? spill_key[128*block +: 128] : gcm_blk_data;
+      end
     end
 
     assign spill_data[128*block +: 128] = block_q;
@@ -321,12 +326,16 @@
     kse_clock_gate u_fill_gate (
       .clk       (clk),
       .enable    (block_load),
-      .scan_en   (scan_en),
+      .scan_en   (scan_en | por_clear),
       .gated_clk (block_clk)
     );
 
     always_ff @(posedge block_clk) begin
-      block_q <= beat_load ? rd_beat_data : gcm_blk_data;
+      if (por_clear) begin
+        block_q <= '0;
+      end else begin
+        block_q <= beat_load ? rd_beat_data : gcm_blk_data;
+      end
     end
 
     assign fill_data[128*block +: 128] = block_q;
diff -ruN a/rtl/kse_tag_store.sv b/rtl/kse_tag_store.sv
--- a/rtl/kse_tag_store.sv	2026-12-27 19:54:42.503814684 +0000
+++ b/rtl/kse_tag_store.sv	2026-12-27 19:54:42.586343512 +0000
@@ -9,7 +9,7 @@
   output logic        init_done,
   output logic        init_done_next,
   output logic        power_walk,
-  output logic        walk_last,
+  output logic        walk_read,
   output logic        walk_keys,
   output logic [7:0]  walk_row,
 
@@ -49,6 +49,7 @@
   logic [8:0]  walk_q;
   logic        power_walk_q;
   logic        walk_done;
+  logic        walk_last;
   logic        walking;
   logic        walk_tags;
   logic [5:0]  sram_address;
@@ -95,6 +96,18 @@
     end
   end
 
+  // Read the key SRAMs once after the power-on walk
+  // A macro's output can keep the last key that it read through all the
+  // writes, so every key SRAM reads in the cycle after the walk's last write,
+  // when every row is zero. That is the cycle after power_walk_q falls.
+  logic power_walk_prev_n_q;
+
+  always_ff @(posedge clk) begin
+    power_walk_prev_n_q <= ~power_walk_q;
+  end
+
+  assign walk_read = ~power_walk_q & ~power_walk_prev_n_q;
+
   // Drive the SRAM pins
   assign sram_address = walk_tags ? walk_q[5:0] : access_set;
   assign sram_word = walk_tags ? 21'd0 : {^access_state, ^access_index, access_state, access_index};
