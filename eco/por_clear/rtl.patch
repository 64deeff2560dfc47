diff -ruN a/rtl/kse.sv b/rtl/kse.sv
--- a/rtl/kse.sv	2026-12-27 09:38:22.660824865 +0000
+++ b/rtl/kse.sv	2026-12-27 09:38:48.057630430 +0000
@@ -93,6 +93,7 @@
   // the chain ends when the chains are stitched after synthesis.
   logic scan_en_internal;
   logic scan_used;
+  logic por_clear;
   logic power_walk;
   logic walk_last;
   logic walk_keys;
@@ -110,6 +111,7 @@
     .scan_tail        (16'd0),
     .scan_en_internal (scan_en_internal),
     .scan_used        (scan_used),
+    .por_clear        (por_clear),
     .scan_out         (scan_out)
   );
 
@@ -282,7 +284,9 @@
     .clk            (clk),
     .rst_n          (core_rst_n),
     .scan_en        (scan_en_internal),
+    .por_clear      (por_clear),
     .walk_keys      (walk_keys),
+    .walk_last      (walk_last),
     .walk_row       (walk_row),
     .access_read    (key_read),
     .access_write   (key_write),
@@ -347,6 +351,7 @@
     .clk                     (clk),
     .rst_n                   (core_rst_n),
     .scan_en                 (scan_en_internal),
+    .por_clear               (por_clear),
     .init_done               (init_done),
     .port_open_next          (port_open_next),
     .xts_req_valid           (xts_req_valid),
@@ -446,6 +451,7 @@
     .clk                     (clk),
     .rst_n                   (core_rst_n),
     .scan_en                 (scan_en_internal),
+    .por_clear               (por_clear),
     .port_open_next          (port_open_next),
     .cmd_valid               (cmd_valid),
     .cmd_ready               (cmd_ready),
@@ -587,6 +593,7 @@
     .rst_n            (core_rst_n),
     .rst_por_n        (rst_por_n),
     .scan_en          (scan_en_internal),
+    .por_clear        (por_clear),
     .spill_capture    (spill_capture),
     .spill_key        (s5_key),
     .spill_index      (spill_index),
@@ -645,6 +652,7 @@
     .rst_n          (core_rst_n),
     .rst_por_n      (rst_por_n),
     .scan_en        (scan_en_internal),
+    .por_clear      (por_clear),
     .power_walk     (power_walk),
     .scan_used      (scan_used),
     .ikey_valid     (ikey_valid),
diff -ruN a/rtl/kse_aes.sv b/rtl/kse_aes.sv
--- a/rtl/kse_aes.sv	2026-12-27 09:38:22.660913697 +0000
+++ b/rtl/kse_aes.sv	2026-12-27 09:40:05.062000919 +0000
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
--- a/rtl/kse_cmd.sv	2026-12-27 09:38:22.661080206 +0000
+++ b/rtl/kse_cmd.sv	2026-12-27 09:39:33.071827615 +0000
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
--- a/rtl/kse_gcm.sv	2026-12-27 09:38:22.661184090 +0000
+++ b/rtl/kse_gcm.sv	2026-12-27 09:40:05.061581985 +0000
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
--- a/rtl/kse_ghash.sv	2026-12-27 09:38:22.661219864 +0000
+++ b/rtl/kse_ghash.sv	2026-12-27 09:40:05.062310029 +0000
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
--- a/rtl/kse_key_store.sv	2026-12-27 09:38:22.661286553 +0000
+++ b/rtl/kse_key_store.sv	2026-12-27 09:38:58.075177967 +0000
@@ -4,8 +4,10 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
+  input  logic         por_clear,
 
   input  logic         walk_keys,
+  input  logic         walk_last,
   input  logic [7:0]   walk_row,
 
   input  logic         access_read,
@@ -18,10 +20,14 @@
   output logic [511:0] s5_key
 );
 
-  // Clear every row in the power-on walk
+  // Clear every row in the power-on walk, then read row 0
+  // The read in the walk's last cycle replaces each macro's output, which
+  // can keep the last key read through all the writes.
+  logic         walk_write;
   logic [7:0]   sram_address;
   logic [127:0] sram_data;
 
+  assign walk_write = walk_keys & ~walk_last;
   assign sram_address = walk_keys ? walk_row : access_address;
   assign sram_data = walk_keys ? 128'd0 : write_data;
 
@@ -32,8 +38,8 @@
     logic         key_clk;
     logic [127:0] key_q;
 
-    assign write_enable = walk_keys | access_write[stripe];
-    assign chip_enable = rst_n & (access_read | write_enable);
+    assign write_enable = walk_write | access_write[stripe];
+    assign chip_enable = rst_n & (access_read | walk_keys | write_enable);
 
     kse_key_sram u_key_sram (
       .clk          (clk),
@@ -48,12 +54,16 @@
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
--- a/rtl/kse_lookup.sv	2026-12-27 09:38:22.661322957 +0000
+++ b/rtl/kse_lookup.sv	2026-12-27 09:39:33.071640046 +0000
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
--- a/rtl/kse_scan_lock.sv	2026-12-27 09:38:22.661479601 +0000
+++ b/rtl/kse_scan_lock.sv	2026-12-27 09:38:39.440053689 +0000
@@ -12,6 +12,7 @@
   input  logic [15:0] scan_tail,
   output logic        scan_en_internal,
   output logic        scan_used,
+  output logic        por_clear,
   output logic [15:0] scan_out
 );
 
@@ -20,6 +21,7 @@
   logic noscan_relock_q;
   logic noscan_scan_used_q;
   logic noscan_cfg_lock_q;
+  logic noscan_por_q;
   logic key_input;
 
   // Set the lock on every input that can bring key material in
@@ -46,6 +48,16 @@
 
   assign scan_used = noscan_scan_used_q;
 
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
--- a/rtl/kse_spill_ctrl.sv	2026-12-27 09:38:22.661509335 +0000
+++ b/rtl/kse_spill_ctrl.sv	2026-12-27 09:39:33.071986802 +0000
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
--- a/rtl/kse_tag_store.sv	2026-12-27 09:38:22.661574262 +0000
+++ b/rtl/kse_tag_store.sv	2026-12-27 09:39:33.071164217 +0000
@@ -67,12 +67,14 @@
 
   // Clear walk after reset
   // A core reset walks the 64 tag sets. A power-on reset walks the 256 key
-  // SRAM rows as well, the tags in its first 64 cycles, and a core reset in
-  // that walk starts it again with all 256 rows still to clear.
-  assign walk_done = walk_q[8] | (~power_walk_q & walk_q[6]);
+  // SRAM rows as well, the tags in its first 64 cycles, and then reads key
+  // row 0 in cycle 256. A core reset in that walk starts it again with all
+  // rows still to clear. The power-on walk is done only once power_walk_q
+  // has fallen, at count 257.
+  assign walk_done = ~power_walk_q & (walk_q[8] | walk_q[6]);
   assign walking = ~walk_done;
   assign walk_tags = walking & ~walk_q[8] & ~walk_q[7] & ~walk_q[6];
-  assign walk_last = rst_n & power_walk_q & (walk_q == 9'd255);
+  assign walk_last = rst_n & power_walk_q & (walk_q == 9'd256);
   assign init_done = walk_done;
   assign init_done_next = rst_n & (walk_done | walk_last | (~power_walk_q & (walk_q == 9'd63)));
   assign power_walk = power_walk_q;
