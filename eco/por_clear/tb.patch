diff -ruN a/tb/kse_tb_checks.svh b/tb/kse_tb_checks.svh
--- a/tb/kse_tb_checks.svh	2026-12-27 13:06:14.738785216 +0000
+++ b/tb/kse_tb_checks.svh	2026-12-27 13:06:26.839293071 +0000
@@ -798,9 +798,13 @@
   endtask
 
   // Clear walks, scan lock and scan-used flag as the ports show them
-  // Walk cycle 0 is the cycle after the last edge with the engine reset low,
-  // and the edge that ends cycle 255 of a power-on walk ends the walk.
+  // Walk cycle 0 is the cycle after the last edge with the engine reset low.
+  // A power-on walk writes the key SRAM rows in cycles 0 to 255, and the edge
+  // that ends cycle 255 ends it and sets INIT_DONE. Every key SRAM then reads
+  // once in the read cycle (cycle 256, the first after the walk), and the
+  // lock clears at the edge that ends it, one edge after the walk.
   localparam int POR_WALK_CYCLES = 256;
+  localparam int POR_LOCK_CYCLES = POR_WALK_CYCLES + 1;
   localparam int TAG_WALK_CYCLES = 64;
   localparam int SCAN_QUIET_CYCLES = 8;
 
@@ -833,12 +837,13 @@
     end
 
     // Tester rule behind the multicycle on the lock's paths: scan_en stays low
-    // from the rise of rst_por_n until 8 cycles after the power-on walk
+    // from the rise of rst_por_n until 8 cycles after the lock clears
     if (tester_rule_check && rst_por_n && scan_en &&
-        (por_walk_pending || (cycles_after_por_walk >= 1 && cycles_after_por_walk <= SCAN_QUIET_CYCLES))) begin
+        (por_walk_pending || (cycles_after_por_walk >= 1 && cycles_after_por_walk <= 1 + SCAN_QUIET_CYCLES))) begin
       fail($sformatf("scan_en high %s, where the tester holds it low",
                      por_walk_pending ? $sformatf("in cycle %0d of the power-on walk", walk_cycle)
-                                      : $sformatf("in cycle %0d after the power-on walk", cycles_after_por_walk)));
+                     : (cycles_after_por_walk == 1) ? "in the read cycle after the power-on walk"
+                     : $sformatf("in cycle %0d after the lock cleared", cycles_after_por_walk - 1)));
     end
 
     // Every scan_out is low while the lock is set. The clk_cfg copy that masks
@@ -847,7 +852,8 @@
       fail($sformatf("scan_out 0x%04h with the scan lock set", scan_out));
     end
 
-    // Scan lock and scan-used flag
+    // Scan lock and scan-used flag. The lock clears at the edge that ends
+    // the read cycle, the first cycle after the power-on walk.
     lock_next = lock_model;
     if (!rst_por_n) begin
       lock_next = 1'b1;
@@ -857,7 +863,7 @@
       if (key_input) begin
         lock_next = 1'b1;
         key_input_since_por <= 1'b1;
-      end else if (walk_ends && por_walk_pending && !key_input_since_por) begin
+      end else if (cycles_after_por_walk == 1 && !key_input_since_por) begin
         lock_next = 1'b0;
       end
       if (scan_en && lock_known && !lock_model) begin
@@ -896,6 +902,56 @@
     end
   end
 
+  // Cycle flags for the power-on clear checkers
+  // The cycle after rst_por_n rises is checked, and each one after it until
+  // a lock input or a shift shows at the ports, that cycle included.
+  bit por_low_sampled = 1'b0;
+  bit clear_window = 1'b0;
+
+  always @(posedge clk) begin
+    por_low_sampled <= !rst_por_n;
+  end
+
+  always @(negedge clk) begin
+    bit first;
+    first = rst_por_n && por_low_sampled;
+    if (first) begin
+      clear_window = 1'b1;
+    end else if (!rst_por_n) begin
+      clear_window = 1'b0;
+    end
+    kse_tb_clear_pkg::cleared_cycle = first;
+    kse_tb_clear_pkg::quiet_cycle = clear_window;
+    kse_tb_clear_pkg::reset_first_edge = !rst_por_n && !por_low_sampled;
+    kse_tb_clear_pkg::shifting = scan_shifting;
+    if (ikey_valid || cmd_valid || dram_rvalid || scan_shifting) begin
+      clear_window = 1'b0;
+    end
+  end
+
+  // xts_rsp_key reads zero from the second edge of rst_por_n until the next
+  // response. A shift on a netlist moves chain data through it, so a shift
+  // ends the check too.
+  int por_low_edges = 0;
+  bit rsp_key_window = 1'b0;
+
+  always @(posedge clk) begin
+    por_low_edges = rst_por_n ? 0 : por_low_edges + 1;
+    if (por_low_edges == 2) begin
+      rsp_key_window = 1'b1;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (xts_rsp_valid || scan_shifting) begin
+      rsp_key_window = 1'b0;
+    end else if (rsp_key_window && xts_rsp_key != '0) begin
+      fail($sformatf("xts_rsp_key reads %s from the second edge of rst_por_n, before any response",
+                     key_text(xts_rsp_key)));
+      rsp_key_window = 1'b0;
+    end
+  end
+
   // Ask the SRAM models for their contents at the next edge
   task automatic query_srams(output int key_rows, output logic [127:0] key_digest, output int tag_rows);
     kse_sram_fault_pkg::start_query();
@@ -1333,7 +1389,9 @@
   // Finish the run
   task automatic finish_run();
     wait_cycles(20);
-    fail_count += u_dram.protocol_errors + u_cfg.errors;
+    $display("power-on clear checkers: %0d bound, %0d register cycles checked, %0d nonzero",
+             kse_tb_clear_pkg::bound, kse_tb_clear_pkg::checks, kse_tb_clear_pkg::failures);
+    fail_count += u_dram.protocol_errors + u_cfg.errors + kse_tb_clear_pkg::failures;
     if (fail_count == 0) begin
       $display("%0d checks passed", check_count);
       $display("BENCH PASS");
diff -ruN a/tb/kse_tb_clear_check.sv b/tb/kse_tb_clear_check.sv
--- a/tb/kse_tb_clear_check.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/kse_tb_clear_check.sv	2026-12-27 13:06:14.741970757 +0000
@@ -0,0 +1,120 @@
+// Power-on clear checker
+
+// One instance per register of the power-on clear list
+module kse_tb_clear_check (
+  input logic         clk,
+  input logic [511:0] value,
+  input logic         busy
+);
+
+  import kse_tb_clear_pkg::*;
+
+  int unsigned  reported = 0;
+  bit           shift_before = 1'b0;
+  logic [511:0] last_value = '0;
+
+  initial begin
+    bound++;
+  end
+
+  always @(posedge clk) begin
+    // Record what the register held at the first edge of a power-on reset
+    if (reset_first_edge) begin
+      held_at_reset[$sformatf("%m")] = value !== '0;
+      busy_at_reset[$sformatf("%m")] = busy;
+    end
+
+    // Zero in the cycle after rst_por_n rises, and on until a lock input or a shift
+    // Report the first nonzero cycle after each power-on reset
+    if (cleared_cycle) begin
+      reported = 0;
+    end
+    if (cleared_cycle || quiet_cycle) begin
+      checks++;
+      if (value !== '0) begin
+        failures++;
+        if (reported == 0) begin
+          reported++;
+          $display("BENCH FAIL: %m reads %0h %s", value,
+                   cleared_cycle ? "in the cycle after rst_por_n rose"
+                                 : "before any ikey_valid, cmd_valid, dram_rvalid or shift since rst_por_n rose");
+        end
+      end
+    end
+
+    // Count loads at the edges of a shift
+    if (shift_before && value !== last_value) begin
+      shift_loads++;
+    end
+    shift_before = shifting;
+    last_value = value;
+  end
+
+endmodule
+
+// Registers of the power-on clear list, by their names in each module
+bind kse_key_store kse_tb_clear_check u_clear_s5_key (
+  .clk   (clk),
+  .value ({g_stripe[3].key_q, g_stripe[2].key_q, g_stripe[1].key_q, g_stripe[0].key_q}),
+  .busy  (1'b0)
+);
+
+bind kse_lookup kse_tb_clear_check u_clear_buffer_0 (
+  .clk   (clk),
+  .value (g_buffer[0].key_q),
+  .busy  (1'b0)
+);
+
+bind kse_lookup kse_tb_clear_check u_clear_buffer_1 (
+  .clk   (clk),
+  .value (g_buffer[1].key_q),
+  .busy  (1'b0)
+);
+
+bind kse_lookup kse_tb_clear_check u_clear_response (
+  .clk   (clk),
+  .value (rsp_key_q),
+  .busy  (1'b0)
+);
+
+bind kse_cmd kse_tb_clear_check u_clear_command_data (
+  .clk   (clk),
+  .value ({g_beat[3].data_q, g_beat[2].data_q, g_beat[1].data_q, g_beat[0].data_q}),
+  .busy  (1'b0)
+);
+
+bind kse_spill_ctrl kse_tb_clear_check u_clear_spill_buffer (
+  .clk   (clk),
+  .value ({g_spill[3].block_q, g_spill[2].block_q, g_spill[1].block_q, g_spill[0].block_q}),
+  .busy  (1'b0)
+);
+
+bind kse_spill_ctrl kse_tb_clear_check u_clear_fill_buffer (
+  .clk   (clk),
+  .value ({g_fill[3].block_q, g_fill[2].block_q, g_fill[1].block_q, g_fill[0].block_q}),
+  .busy  (1'b0)
+);
+
+bind kse_aes kse_tb_clear_check u_clear_aes_state (
+  .clk   (clk),
+  .value ({384'd0, state_q}),
+  .busy  (busy_q)
+);
+
+bind kse_ghash kse_tb_clear_check u_clear_ghash_operand (
+  .clk   (clk),
+  .value ({384'd0, operand_q}),
+  .busy  (busy_q)
+);
+
+bind kse_ghash kse_tb_clear_check u_clear_ghash_accumulator (
+  .clk   (clk),
+  .value ({384'd0, accumulator_q}),
+  .busy  (busy_q)
+);
+
+bind kse_gcm kse_tb_clear_check u_clear_key_compare (
+  .clk   (clk),
+  .value ({496'd0, key_differs_q}),
+  .busy  (1'b0)
+);
diff -ruN a/tb/kse_tb_clear_pkg.sv b/tb/kse_tb_clear_pkg.sv
--- a/tb/kse_tb_clear_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/kse_tb_clear_pkg.sv	2026-12-27 13:06:14.742216954 +0000
@@ -0,0 +1,19 @@
+// Power-on clear checker flags
+
+// Cycle flags from the testbench, set at each falling clk edge for the cycle
+// in progress, and what the checkers found
+package kse_tb_clear_pkg;
+
+  bit cleared_cycle = 1'b0;
+  bit quiet_cycle = 1'b0;
+  bit reset_first_edge = 1'b0;
+  bit shifting = 1'b0;
+
+  int unsigned bound = 0;
+  int unsigned checks = 0;
+  int unsigned failures = 0;
+  int unsigned shift_loads = 0;
+  bit          held_at_reset [string];
+  bit          busy_at_reset [string];
+
+endpackage
diff -ruN a/tb/kse_tb_tests.svh b/tb/kse_tb_tests.svh
--- a/tb/kse_tb_tests.svh	2026-12-27 13:06:14.738900217 +0000
+++ b/tb/kse_tb_tests.svh	2026-12-27 14:38:50.639687911 +0000
@@ -1895,9 +1895,12 @@
     endcase
   endtask
 
-  // S1: a lock input at one walk cycle keeps the lock past the walk, so a full shift changes nothing
+  // S1: a lock input at one walk cycle, or in the read cycle after it, keeps
+  // the lock set, so a full shift changes nothing
   task automatic lock_from_walk(input int kind, input int walk_at);
     string name;
+    string when;
+    bit taken;
     int high_cycles;
     int index_a;
     int index_b;
@@ -1908,18 +1911,21 @@
       1: name = "cmd_valid";
       default: name = "dram_rvalid";
     endcase
-    step($sformatf("scan_secret: %s high in walk cycle %0d only, then a full shift", name, walk_at));
+    when = (walk_at < POR_WALK_CYCLES) ? $sformatf("walk cycle %0d", walk_at)
+                                       : $sformatf("the read cycle (cycle %0d)", walk_at);
+    step($sformatf("scan_secret: %s high in %s only, then a full shift", name, when));
     internal_key = random_ikey();
     por_reset(4, 1'b0, 1'b0, 0);
 
-    // Raise the input in walk cycle walk_at, sampled at the edge that ends it
+    // Raise the input in cycle walk_at, sampled at the edge that ends it, and
+    // wait past the edge where the lock would clear
     repeat (walk_at) @(posedge clk);
     if (walk_at > 0) #(DRIVE_DELAY);
     pulse_lock_input(kind, 1'b1);
     @(posedge clk);
     #(DRIVE_DELAY);
     pulse_lock_input(kind, 1'b0);
-    repeat (POR_WALK_CYCLES - walk_at - 1) @(posedge clk);
+    repeat (POR_LOCK_CYCLES - walk_at - 1) @(posedge clk);
 
     // A read beat with no read outstanding breaks the AXI rules, so a core
     // reset clears whatever the manager took from it. It leaves the lock alone.
@@ -1932,8 +1938,17 @@
     wait_cycles(SCAN_QUIET_CYCLES + 4);
     shift_chains(CHAIN_SHIFT_CYCLES, high_cycles);
     check(high_cycles == 0, $sformatf("every scan_out low through the shift (%0d cycles high)", high_cycles));
+
+    // INIT_DONE is set in the read cycle, so the engine takes a key pulsed
+    // there, at the edge that also keeps the lock set
+    taken = kind == 0 && walk_at >= POR_WALK_CYCLES;
     reg_get(REG_STATUS, status);
-    check(status[0] == 1'b0, $sformatf("no internal key taken in the walk, STATUS 0x%08h", status));
+    if (taken) begin
+      check(status[0] == 1'b1, $sformatf("the internal key pulsed in %s is taken, STATUS 0x%08h", when, status));
+      internal_key = ikey_key;
+    end else begin
+      check(status[0] == 1'b0, $sformatf("no internal key taken in %s, STATUS 0x%08h", when, status));
+    end
 
     // The shift set no scan-used flag, so the key is taken and served as usual
     take_key_and_enable();
@@ -1967,7 +1982,7 @@
     end
     internal_key = random_ikey();
     por_reset(4, 1'b0, 1'b0, 0);
-    repeat (POR_WALK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
+    repeat (POR_LOCK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
     if (lock_model) begin
       fail("the testbench's lock model is set after a walk with no lock input");
     end
@@ -2010,14 +2025,15 @@
     expect_hit(index_of(15, 3), "hit after the power-on reset");
   endtask
 
-  // The lock clears at the edge that ends walk cycle 255, and not before
+  // The lock clears at the edge that ends the read cycle, and not before
   task automatic test_lock_edge();
-    step("scan_secret: scan_en in walk cycle 255 leaves the scan-used flag clear");
+    step($sformatf("scan_secret: scan_en in the read cycle (cycle %0d) leaves the scan-used flag clear",
+                   POR_LOCK_CYCLES - 1));
     // These pulses break the tester's quiet cycles around the walk's end on purpose.
     tester_rule_check = 1'b0;
     internal_key = random_ikey();
     por_reset(4, 1'b0, 1'b0, 0);
-    repeat (POR_WALK_CYCLES - 1) @(posedge clk);
+    repeat (POR_LOCK_CYCLES - 1) @(posedge clk);
     #(DRIVE_DELAY);
     scan_en = 1'b1;
     @(posedge clk);
@@ -2025,14 +2041,15 @@
     scan_en = 1'b0;
     wait_cycles(20);
     take_key_and_enable();
-    reg_expect(REG_STATUS, 32'h3, 32'h3, "KEY_READY rises, so the lock was still set at the last walk edge");
+    reg_expect(REG_STATUS, 32'h3, 32'h3, "KEY_READY rises, so the lock was still set at the edge of the read cycle");
     seal_in_dram(index_of(16, 3), random_key());
     expect_miss_ok(index_of(16, 3), "reload after the walk");
 
-    step("scan_secret: scan_en in the first cycle after the walk sets the scan-used flag");
+    step($sformatf("scan_secret: scan_en in cycle %0d, the first with the lock clear, sets the scan-used flag",
+                   POR_LOCK_CYCLES));
     internal_key = random_ikey();
     por_reset(4, 1'b0, 1'b0, 0);
-    repeat (POR_WALK_CYCLES) @(posedge clk);
+    repeat (POR_LOCK_CYCLES) @(posedge clk);
     #(DRIVE_DELAY);
     scan_en = 1'b1;
     @(posedge clk);
@@ -2048,7 +2065,7 @@
     #(DRIVE_DELAY);
     rst_n = 1'b1;
     rst_cfg_n = 1'b1;
-    expect_key_refused("after scan_en in the first cycle after the walk");
+    expect_key_refused("after scan_en in the first cycle with the lock clear");
     tester_rule_check = 1'b1;
   endtask
 
@@ -2135,30 +2152,71 @@
     expect_miss_ok(index, "reload after the shift");
   endtask
 
-  // Response buffer through rst_por_n, then scan_en with the lock clear
+  // Response register through rst_por_n, then scan_en with the lock clear
   task automatic test_scan_response_buffer();
     int index;
+    int loads;
+    int stale_cycles;
+    int chain_cycles;
+    logic [3:0] shown;
     logic [511:0] key;
 
-    step("scan_secret: a served key stays on xts_rsp_key through rst_por_n and the walk");
+    step("scan_secret: a served key leaves xts_rsp_key in the cycle after rst_por_n rises");
     index = index_of(18, 3);
     key = random_key();
     expect_install(index, key, 1'b0, "key to serve");
     expect_hit(index, "hit before the power-on reset");
     check(xts_rsp_key == key, "xts_rsp_key shows the key served");
+    kse_sram_fault_pkg::key_hold_read = 1'b1;
     por_reset(4, 1'b0, 1'b0, 0);
-    repeat (POR_WALK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
+    @(negedge clk);
+    check(xts_rsp_key == '0, $sformatf("xts_rsp_key reads zero in walk cycle %0d (%s)", walk_cycle,
+                                       key_text(xts_rsp_key)));
+    repeat (POR_LOCK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
     if (lock_model) begin
       fail("the testbench's lock model is set after a walk with no lock input");
     end
-    check(xts_rsp_key == key, "xts_rsp_key still shows the key after the walk, as the known weakness states");
+    check(xts_rsp_key == '0, "xts_rsp_key still reads zero after the walk");
 
-    // Any value but the key passes, because on a scan netlist the chains
-    // shift instead of the registers loading their D inputs
-    step("scan_secret: scan_en with the lock clear clocks the response buffer");
-    shift_unlocked(8);
-    check(xts_rsp_key != key, $sformatf("xts_rsp_key no longer shows the key after 8 cycles of scan_en (%s)",
-                                        key_text(xts_rsp_key)));
+    // Without chains (the RTL) the open clock gates load each register from
+    // its data path. The response register takes the S5 register, which must
+    // be clear, and then the key SRAM outputs that S5 takes in the meantime,
+    // because the last access before the reset was a key read. The outputs
+    // are set to a word of the testbench and keep it. A netlist shifts its
+    // chains instead, and shows it at scan_out.
+    step("scan_secret: scan_en with the lock clear clocks the data registers");
+    loads = kse_tb_clear_pkg::shift_loads;
+    kse_sram_fault_pkg::key_output_word = {4{32'hC35A_A53C}};
+    kse_sram_fault_pkg::key_output_serial++;
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    stale_cycles = 0;
+    shown = '0;
+    chain_cycles = 0;
+    fork
+      shift_unlocked(8);
+      repeat (10) begin
+        @(negedge clk);
+        for (int stripe = 0; stripe < 4; stripe++) begin
+          if (xts_rsp_key[128*stripe +: 128] == kse_sram_fault_pkg::key_output_word) begin
+            shown[stripe] = 1'b1;
+          end else if (xts_rsp_key[128*stripe +: 128] != '0) begin
+            stale_cycles++;
+          end
+        end
+        if (scan_out != '0) chain_cycles++;
+      end
+    join
+    kse_sram_fault_pkg::key_hold_read = 1'b0;
+    if (chain_cycles == 0) begin
+      check(stale_cycles == 0 && shown == 4'b1111,
+            $sformatf("with no chains, xts_rsp_key reads zero and then the key SRAM outputs in stripes %b (%0d stripe cycles with other data)",
+                      shown, stale_cycles));
+    end
+    if (clear_checkers_bound()) begin
+      check(kse_tb_clear_pkg::shift_loads > loads,
+            $sformatf("listed registers load under 8 cycles of scan_en (%0d loads)", kse_tb_clear_pkg::shift_loads - loads));
+    end
     expect_key_refused("after scan_en with the lock clear");
 
     step("scan_secret: rst_por_n and a new internal key restore service after the response buffer test");
@@ -2169,8 +2227,246 @@
     expect_hit(index_of(19, 3), "hit after the power-on reset");
   endtask
 
+  // Power-on clear of the key-holding registers
+  localparam int CLEAR_CHECKERS = 11;
+  localparam int RECORD_SHIFT_CYCLES = 600;
+  localparam int CLEAR_RESET_AFTER_READ = 19;
+  localparam logic [511:0] ONES_KEY = '1;
+
+  logic [RECORD_SHIFT_CYCLES-1:0] scan_streams [16];
+  bit                             key_words [logic [31:0]];
+
+  // The checkers are bound into RTL modules, which a netlist does not contain
+  function automatic bit clear_checkers_bound();
+    if (kse_tb_clear_pkg::bound != 0 && kse_tb_clear_pkg::bound != CLEAR_CHECKERS) begin
+      fail($sformatf("%0d power-on clear checkers bound, expected %0d on the RTL or none on a netlist",
+                     kse_tb_clear_pkg::bound, CLEAR_CHECKERS));
+    end
+    return kse_tb_clear_pkg::bound != 0;
+  endfunction
+
+  function automatic void note_key(logic [511:0] key, int bits = 512);
+    for (int i = 0; i < bits / 32; i++) begin
+      key_words[key[32*i +: 32]] = 1'b1;
+    end
+  endfunction
+
+  // Shift every chain with scan_in low and record each scan_out. Both resets
+  // fall one edge ahead of scan_en, as in shift_unlocked.
+  task automatic record_shift();
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    scan_en = 1'b1;
+    scan_in = '0;
+    for (int t = 0; t < RECORD_SHIFT_CYCLES; t++) begin
+      @(negedge clk);
+      for (int chain = 0; chain < 16; chain++) begin
+        scan_streams[chain][t] = scan_out[chain];
+      end
+      if (t == RECORD_SHIFT_CYCLES - 1) begin
+        rst_n = 1'b0;
+        rst_cfg_n = 1'b0;
+        ikey_valid = 1'b0;
+        drop_in_flight();
+      end
+      @(posedge clk);
+      #(DRIVE_DELAY);
+    end
+    scan_en = 1'b0;
+    repeat (4) @(posedge clk);
+    values_from_dram(cycle);
+    #(DRIVE_DELAY);
+    rst_n = 1'b1;
+    rst_cfg_n = 1'b1;
+  endtask
+
+  function automatic logic [31:0] reversed(logic [31:0] word);
+    return {<<{word}};
+  endfunction
+
+  // Count the key words in the recorded streams. Each scan flop inverts, so
+  // the sample taken t cycles into the shift shows its flop inverted when t
+  // is even. That stored view is searched forward and backward, and so is the
+  // raw stream in both polarities, except for a constant word, which the raw
+  // stream shows wherever flops are clear or scan_in is held.
+  function automatic int key_words_shifted_out(string what);
+    int found;
+    found = 0;
+    for (int chain = 0; chain < 16; chain++) begin
+      for (int start = 0; start + 32 <= RECORD_SHIFT_CYCLES; start++) begin
+        logic [31:0] raw;
+        logic [31:0] stored;
+        raw = scan_streams[chain][start +: 32];
+        stored = raw ^ (start[0] ? 32'hAAAA_AAAA : 32'h5555_5555);
+        foreach (key_words[word]) begin
+          bit hit;
+          hit = stored == word || reversed(stored) == word;
+          if (word != '0 && word != '1) begin
+            hit = hit || raw == word || raw == ~word || reversed(raw) == word || reversed(raw) == ~word;
+          end
+          if (hit) begin
+            found++;
+            if (found <= 10) begin
+              $display("  %s: scan_out[%0d] samples %0d to %0d carry key word %08h", what, chain, start, start + 31, word);
+            end
+          end
+        end
+      end
+    end
+    return found;
+  endfunction
+
+  // Check at the ports that the walk is over and the lock clear, then shift
+  task automatic shift_after_walk(input string what);
+    int found;
+    repeat (POR_LOCK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
+    if (lock_model) begin
+      fail("the testbench's lock model is set after a walk with no lock input");
+    end
+    record_shift();
+    found = key_words_shifted_out(what);
+    check(found == 0, $sformatf("%s: no word of the %0d key words at any scan_out in %0d shift cycles (%0d found)",
+                                what, key_words.num(), RECORD_SHIFT_CYCLES, found));
+  endtask
+
+  // Give service back after a shift: rst_por_n and a new internal key
+  task automatic restore_after_shift(input string what, input int set);
+    internal_key = random_ikey();
+    por_reset(4, 1'b0, 1'b0, 1);
+    enable_engine();
+    expect_install(index_of(set, 3), random_key(), 1'b0, $sformatf("%s: INSTALL after the power-on reset", what));
+    expect_hit(index_of(set, 3), $sformatf("%s: hit after the power-on reset", what));
+  endtask
+
+  // S6 inverted: rst_por_n at its minimum length in mid-traffic. The keys are
+  // all ones, because the chains hold no register's bits in order for 32
+  // flops, and a word of ones shows wherever 32 flops hold key bits.
+  task automatic test_por_clear_traffic();
+    int hit_index;
+    int miss_index;
+    int install_index;
+    int miss_serial;
+    int cmd_serial;
+    int serial;
+    int waited;
+    longint read_cycle;
+    string names [$];
+    string missing;
+
+    step("scan_secret: power-on clear in mid-traffic, set up a cached key, a dirty set and a sealed entry");
+    key_words.delete();
+    dram_always_ready();
+    u_dram.r_latency_min = 6;
+    u_dram.r_latency_max = 6;
+    hit_index = index_of(40, 5);
+    miss_index = index_of(41, 50);
+    install_index = index_of(42, 7);
+    note_key(ONES_KEY);
+    note_key(internal_key, 256);
+    expect_install(hit_index, ONES_KEY, 1'b0, "key to hit");
+    seal_in_dram(miss_index, ONES_KEY);
+    for (int way = 0; way < 4; way++) begin
+      expect_install(index_of(41, 51 + way), ONES_KEY, 1'b0, "dirty key of the victim's set");
+    end
+    wait_until_idle();
+
+    step("scan_secret: a miss with a dirty victim, held hits, an INSTALL between beats, then rst_por_n");
+    xts_issue(miss_index, miss_serial);
+    waited = 0;
+    while (u_dram.read_in_flight_index != miss_index && waited < 200) begin
+      @(posedge clk);
+      waited++;
+    end
+    read_cycle = cycle;
+    check(u_dram.read_in_flight_index == miss_index, $sformatf("the reload of 0x%04h started", miss_index));
+    rsp_ready_hold_low = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      xts_issue(hit_index, serial);
+    end
+    cmd_issue(OP_INSTALL, install_index, ONES_KEY, 1'b0, cmd_serial, -1, 2, 100000);
+
+    // Hold the R beats after three, with the fill buffer half loaded
+    while (cycle < read_cycle + CLEAR_RESET_AFTER_READ) begin
+      @(posedge clk);
+      #(DRIVE_DELAY);
+      if (u_dram.r_sent >= 3) u_dram.hold_r = 1'b1;
+    end
+    check(xts_rsp_valid && xts_rsp_key == ONES_KEY && cmd_beat_sent == 2 && u_dram.read_in_flight_index == miss_index &&
+          u_dram.write_in_flight_index < 0,
+          $sformatf("at the reset a hit waits on xts_rsp_key (%b), the INSTALL is between beats 2 and 3 (%0d sent), the reload is in flight and the spill not yet written",
+                    xts_rsp_valid, cmd_beat_sent));
+
+    // Offer a different key in the last cycle, which the engine ignores but
+    // the compare groups take
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    ikey_key = ~internal_key;
+    note_key(ikey_key, 256);
+    internal_key = random_ikey();
+    por_reset(4, 1'b0, 1'b0, 0);
+    rsp_ready_hold_low = 1'b0;
+    u_dram.hold_r = 1'b0;
+    @(negedge clk);
+    check(xts_rsp_key == '0, $sformatf("xts_rsp_key reads zero in walk cycle %0d", walk_cycle));
+
+    // On the RTL, show that every listed register held data when the reset came
+    if (clear_checkers_bound()) begin
+      names = '{"u_clear_s5_key", "u_clear_buffer_0", "u_clear_buffer_1", "u_clear_response",
+                "u_clear_command_data", "u_clear_spill_buffer", "u_clear_fill_buffer", "u_clear_aes_state",
+                "u_clear_ghash_operand", "u_clear_ghash_accumulator", "u_clear_key_compare"};
+      missing = "";
+      foreach (names[i]) begin
+        bit held;
+        bit busy;
+        held = 1'b0;
+        busy = 1'b0;
+        foreach (kse_tb_clear_pkg::held_at_reset[path]) begin
+          if (path.len() >= names[i].len() && path.substr(path.len() - names[i].len(), path.len() - 1) == names[i]) begin
+            held = kse_tb_clear_pkg::held_at_reset[path];
+            busy = kse_tb_clear_pkg::busy_at_reset[path];
+          end
+        end
+        if (!held || (i inside {[7:9]} && !busy)) missing = {missing, " ", names[i]};
+      end
+      check(missing == "", $sformatf("each listed register held data at the reset, with the AES and GHASH units busy (not:%s)",
+                                     missing));
+    end
+
+    step("scan_secret: after the walk and the tester's quiet cycles, a full shift shows no key word");
+    shift_after_walk("power-on clear in mid-traffic");
+    expect_key_refused("after the shift");
+    restore_after_shift("power-on clear in mid-traffic", 43);
+    dram_random(90, 4, 0);
+  endtask
+
+  // P2: key bits stand on cmd_data and ikey_key with the valids low
+  task automatic test_por_clear_ports();
+    logic [255:0] port_key;
+
+    step("scan_secret: key bits on cmd_data and ikey_key with the valids low through rst_por_n and the walk");
+    key_words.delete();
+    port_key = random_ikey();
+    note_key(ONES_KEY);
+    note_key(port_key, 256);
+    wait_until_idle();
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    cmd_op = OP_INSTALL;
+    cmd_index = 16'(index_of(44, 3));
+    cmd_last = 1'b0;
+    cmd_data = ONES_KEY[127:0];
+    ikey_key = port_key;
+    internal_key = port_key;
+    por_reset(4, 1'b0, 1'b0, 0);
+    shift_after_walk("key bits on the ports");
+    expect_key_refused("after the shift with key bits on the ports");
+    ikey_valid = 1'b0;
+    cmd_data = '0;
+    restore_after_shift("key bits on the ports", 45);
+  endtask
+
   task automatic test_scan_lock();
-    int walk_points [3] = '{0, 128, 255};
+    int walk_points [4] = '{0, 128, POR_WALK_CYCLES - 1, POR_WALK_CYCLES};
     test_scan_nonces();
     test_scan_held_response();
     test_scan_response_buffer();
@@ -2180,6 +2476,8 @@
     test_scan_used(1'b0);
     test_lock_edge();
     test_scan_used(1'b1);
+    test_por_clear_traffic();
+    test_por_clear_ports();
   endtask
 
   // Random traffic shared by the stress and reset runs
@@ -2530,6 +2828,44 @@
     dram_random(85, 10, 10);
   endtask
 
+  // P1: key SRAM outputs that keep their last read show zero after the walk
+  task automatic key_sram_outputs();
+    int index;
+    int serial;
+    int key_rows;
+    int tag_rows;
+    logic [127:0] digest;
+    logic [511:0] key;
+
+    step("resets: key SRAM outputs that keep their last read through writes and idle cycles");
+    kse_sram_fault_pkg::key_hold_read = 1'b1;
+    index = index_of(9, 77);
+    key = random_key();
+    expect_install(index, key, 1'b0, "key to read");
+    expect_hit(index, "hit read from all four key SRAMs");
+    query_srams(key_rows, digest, tag_rows);
+    check(kse_sram_fault_pkg::key_outputs_nonzero == 4,
+          $sformatf("after the hit %0d of 4 key SRAM outputs show their stripe", kse_sram_fault_pkg::key_outputs_nonzero));
+    internal_key = random_ikey();
+    por_reset(4);
+
+    // Ask at the edge that ends the read cycle, before the read shows, and
+    // at the next edge
+    repeat (POR_WALK_CYCLES) @(posedge clk);
+    #(DRIVE_DELAY);
+    query_srams(key_rows, digest, tag_rows);
+    check(kse_sram_fault_pkg::key_outputs_nonzero == 4 && key_rows == 0,
+          $sformatf("in the read cycle after the walk every row is zero (%0d nonzero) and %0d of 4 key SRAM outputs still show the hit",
+                    key_rows, kse_sram_fault_pkg::key_outputs_nonzero));
+    query_srams(key_rows, digest, tag_rows);
+    check(kse_sram_fault_pkg::key_outputs_nonzero == 0 && key_rows == 0,
+          $sformatf("after the read cycle %0d of 4 key SRAM outputs are nonzero, %0d rows nonzero",
+                    kse_sram_fault_pkg::key_outputs_nonzero, key_rows));
+    kse_sram_fault_pkg::key_hold_read = 1'b0;
+    enable_engine();
+    request_expect(index, STATUS_AUTH_FAIL, "a key lost in the power-on reset", serial);
+  endtask
+
   // An engine reset edge in the power-on walk restarts it, still 256 cycles long
   task automatic por_walk_restart();
     logic [31:0] status;
@@ -2552,6 +2888,64 @@
     enable_engine();
   endtask
 
+  // INIT_DONE rises at the edge that ends the walk's last cycle, 256 cycles
+  // after rst_por_n as 64 after rst_n. A register read samples STATUS a fixed
+  // number of cycles after it starts, which the ports do not show, so the
+  // first start that reads INIT_DONE set is found for each walk and must lie
+  // at the same distance from the walk's end. The read samples on one clk
+  // phase of clk_cfg only, so the resets are released on both phases.
+  localparam int INIT_SWEEP_BEFORE = 16;
+  localparam int INIT_SWEEP_AFTER = 4;
+
+  task automatic first_init_done_read(input bit power_on, input int phase, output int first);
+    int walk;
+    bit set_before;
+    string name;
+    walk = power_on ? POR_WALK_CYCLES : TAG_WALK_CYCLES;
+    if (power_on) begin
+      name = "rst_por_n";
+    end else begin
+      name = "rst_n";
+    end
+    first = INIT_SWEEP_AFTER + 1;
+    set_before = 1'b0;
+    for (int offset = -INIT_SWEEP_BEFORE; offset <= INIT_SWEEP_AFTER; offset++) begin
+      logic [31:0] status;
+      @(posedge clk_cfg);
+      repeat (phase) @(posedge clk);
+      internal_key = random_ikey();
+      if (power_on) begin
+        por_reset(4);
+      end else begin
+        core_reset(4);
+      end
+      repeat (walk + offset) @(posedge clk);
+      reg_get(REG_STATUS, status);
+      if (status[1] && first > INIT_SWEEP_AFTER) begin
+        first = offset;
+      end else if (!status[1] && first <= INIT_SWEEP_AFTER) begin
+        set_before = 1'b1;
+      end
+    end
+    check(first > -INIT_SWEEP_BEFORE && first <= INIT_SWEEP_AFTER && !set_before,
+          $sformatf("%s, phase %0d: a STATUS read started %0d cycles from the walk's end is the first to read INIT_DONE set, and every later one reads it set",
+                    name, phase, first));
+  endtask
+
+  task automatic init_done_edge();
+    int first_core;
+    int first_power;
+    step("resets: INIT_DONE rises at the end of the walk's last cycle after rst_n and after rst_por_n");
+    for (int phase = 0; phase < 2; phase++) begin
+      first_init_done_read(1'b0, phase, first_core);
+      first_init_done_read(1'b1, phase, first_power);
+      check(first_power == first_core,
+            $sformatf("phase %0d: INIT_DONE rises at the edge that ends walk cycle %0d after rst_por_n (first read set at %0d, after rst_n at %0d from the end of walk cycle %0d)",
+                      phase, POR_WALK_CYCLES - 1, first_power, first_core, TAG_WALK_CYCLES - 1));
+    end
+    enable_engine();
+  endtask
+
   task automatic test_resets();
     logic [31:0] data;
     logic [1:0] resp;
@@ -2606,7 +3000,9 @@
     enable_engine();
 
     key_sram_walks();
+    key_sram_outputs();
     por_walk_restart();
+    init_done_edge();
 
     step("resets: install the traffic pool");
     strict_status = 1'b1;
diff -ruN a/tb/models/fakeram_256x128.sv b/tb/models/fakeram_256x128.sv
--- a/tb/models/fakeram_256x128.sv	2026-12-27 13:06:14.739152734 +0000
+++ b/tb/models/fakeram_256x128.sv	2026-12-27 13:06:14.742114051 +0000
@@ -13,6 +13,13 @@
 
   logic [127:0] mem [0:255];
   int unsigned  answered_serial = 0;
+  int unsigned  output_serial = 0;
+
+  initial begin
+    if ($test$plusargs("key_sram_hold_read")) begin
+      key_hold_read = 1'b1;
+    end
+  end
 
   always @(posedge clk) begin
     // Report the rows to a contents query. The digest folds the rows in
@@ -27,6 +34,9 @@
         end
         digest = {digest[126:0], digest[127]} ^ mem[i];
       end
+      if (rd_out !== '0) begin
+        key_outputs_nonzero++;
+      end
       key_digest ^= digest;
       key_answers++;
     end
@@ -39,13 +49,21 @@
       rd_out <= 'x;
     end else if (ce_in) begin
       // Read the old word, replace it on a write
-      rd_out <= mem[addr_in];
+      if (!(we_in && key_hold_read)) begin
+        rd_out <= mem[addr_in];
+      end
       if (we_in) begin
         mem[addr_in] <= wd_in;
       end
-    end else begin
+    end else if (!key_hold_read) begin
       rd_out <= 'x;
     end
+
+    // Show the requested word
+    if (key_output_serial != output_serial) begin
+      output_serial = key_output_serial;
+      rd_out <= key_output_word;
+    end
   end
 
 endmodule
diff -ruN a/tb/models/kse_sram_fault_pkg.sv b/tb/models/kse_sram_fault_pkg.sv
--- a/tb/models/kse_sram_fault_pkg.sv	2026-12-27 13:06:14.739188938 +0000
+++ b/tb/models/kse_sram_fault_pkg.sv	2026-12-27 13:06:14.742182353 +0000
@@ -12,14 +12,27 @@
   int unsigned  key_answers = 0;
   int unsigned  key_rows_nonzero = 0;
   logic [127:0] key_digest = '0;
+  int unsigned  key_outputs_nonzero = 0;
   int unsigned  tag_answers = 0;
   int unsigned  tag_rows_nonzero = 0;
 
+  // Key SRAM output mode. By default the output is unknown after a cycle
+  // without chip enable and shows the old word on a write, as the kit's model
+  // does. Set, it keeps the last read through writes and idle cycles, as a
+  // real macro can. A test sets it, or +key_sram_hold_read at start.
+  bit key_hold_read = 1'b0;
+
+  // Word that each key SRAM model puts on its output at the next clock edge
+  // after the serial rises, as a macro output that still shows an old read
+  int unsigned  key_output_serial = 0;
+  logic [127:0] key_output_word = '0;
+
   function automatic void start_query();
     query_serial++;
     key_answers = 0;
     key_rows_nonzero = 0;
     key_digest = '0;
+    key_outputs_nonzero = 0;
     tag_answers = 0;
     tag_rows_nonzero = 0;
   endfunction
