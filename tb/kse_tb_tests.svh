// Tests

  localparam logic [39:0] DEFAULT_BASE = 40'h12_0000_0000;

  function automatic logic [255:0] random_ikey();
    logic [255:0] key;
    for (int i = 0; i < 8; i++) begin
      key[32*i +: 32] = $urandom();
    end
    return key;
  endfunction

  function automatic int bound_cycles();
    return 64 + 768 / GHASH_DIGIT;
  endfunction

  // Wrap and unwrap as measured at a 16-bit digit
  // The length block enters GHASH in the last step of the C3 multiply. A cycle
  // lost between two multiplies adds one cycle to each and changes nothing else at the ports.
  localparam int WRAP_CYCLES_D16 = 93;
  localparam int UNWRAP_CYCLES_D16 = 91;

  task automatic install_set(input int set, input int first_upper, input int count, input bit pin,
                             output int indices [$]);
    indices.delete();
    for (int i = 0; i < count; i++) begin
      int index;
      index = index_of(set, first_upper + i);
      expect_install(index, random_key(), pin, "set up");
      indices.push_back(index);
    end
  endtask

  task automatic read_errors(output logic [31:0] errors);
    reg_get(REG_ERRORS, errors);
  endtask

  task automatic clear_errors();
    reg_set(REG_ERRORS, 32'h3F);
  endtask

  // Sustained workload and the figures
  task automatic test_workload();
    int cached [$];
    int sealed [$];
    int serial;
    int worst_latency;
    int first_serial;
    int last_serial;
    longint first_cycle;
    longint last_cycle;
    int stream_length;
    int throughput;
    int wrap_worst;
    int unwrap_worst;
    int wrap_best = 0;
    int unwrap_best = 0;
    logic [2:0] status;
    logic [511:0] key;

    step("workload: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    dram_always_ready();

    step("workload: seal 16 keys in DRAM and install 256, four per set");
    for (int i = 0; i < 16; i++) begin
      seal_in_dram(index_of(4 * i, 40), random_key());
      sealed.push_back(index_of(4 * i, 40));
    end
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        cmd_issue(OP_INSTALL, index_of(set, way + 1), random_key(), 1'b0, serial);
        cached.push_back(index_of(set, way + 1));
      end
    end
    wait_all_commands();

    step("workload: hit latency with no other traffic");
    worst_latency = 0;
    for (int i = 0; i < 16; i++) begin
      wait_cycles(10);
      request(cached[$urandom_range(cached.size() - 1)], serial);
      if (latency(serial) > worst_latency) begin
        worst_latency = latency(serial);
      end
    end
    check(worst_latency == 6, $sformatf("hit latency is 6 edges (worst of 16: %0d)", worst_latency));

    step("workload: sustained stream of 4096 hits");
    stream_length = 4096;
    for (int i = 0; i < stream_length; i++) begin
      xts_issue(cached[$urandom_range(cached.size() - 1)], serial);
      if (i == 0) begin
        first_serial = serial;
      end
      last_serial = serial;
    end
    wait_all_requests();
    first_cycle = requests[first_serial].rsp_cycle;
    last_cycle = requests[last_serial].rsp_cycle;
    for (int s = first_serial; s <= last_serial; s++) begin
      if (requests[s].rsp_cycle < first_cycle) first_cycle = requests[s].rsp_cycle;
      if (requests[s].rsp_cycle > last_cycle) last_cycle = requests[s].rsp_cycle;
    end
    throughput = int'((longint'(stream_length) * 1000) / (last_cycle - first_cycle + 1));
    check(throughput == 1000, $sformatf("one hit key per cycle (%0d keys in %0d cycles)", stream_length,
                                        last_cycle - first_cycle + 1));

    step("workload: wrap and unwrap with the GCM unit idle");
    wrap_worst = 0;
    unwrap_worst = 0;
    wrap_best = 1000000;
    unwrap_best = 1000000;
    for (int i = 0; i < 4; i++) begin
      int index;
      int cmd_serial;
      int wrap;
      int unwrap;
      index = cached[64 * i + 42];
      wait_until_idle();
      wait_cycles(20);
      cmd_issue(OP_EVICT, index, '0, 1'b0, cmd_serial);
      cmd_wait(cmd_serial);
      wrap = int'(u_dram.last_w_beat_cycle - commands[cmd_serial].beat0_cycle);
      check(commands[cmd_serial].status == STATUS_OK && last_spill_index() == index,
            $sformatf("EVICT of dirty 0x%04h spills it (wrap %0d cycles)", index, wrap));
      if (wrap > wrap_worst) wrap_worst = wrap;
      if (wrap < wrap_best) wrap_best = wrap;
      wait_cycles(20);
      request(index, serial);
      unwrap = int'(requests[serial].rsp_cycle - u_dram.last_r_beat_cycle);
      void'(current_value(index, key));
      check(requests[serial].status == STATUS_OK && requests[serial].key == key,
            $sformatf("reload of 0x%04h returns its key (unwrap %0d cycles)", index, unwrap));
      if (unwrap > unwrap_worst) unwrap_worst = unwrap;
      if (unwrap < unwrap_best) unwrap_best = unwrap;
    end
    check(wrap_worst <= bound_cycles(), $sformatf("wrap within %0d cycles (%0d)", bound_cycles(), wrap_worst));
    check(unwrap_worst <= bound_cycles(), $sformatf("unwrap within %0d cycles (%0d)", bound_cycles(), unwrap_worst));

    // Compare with the figures measured at a 16-bit digit
    // Another digit fails here until its own figures are measured.
    check(GHASH_DIGIT == 16 && wrap_best == WRAP_CYCLES_D16 && wrap_worst == WRAP_CYCLES_D16,
          $sformatf("every wrap at digit %0d takes %0d cycles (%0d to %0d)", GHASH_DIGIT, WRAP_CYCLES_D16,
                    wrap_best, wrap_worst));
    check(GHASH_DIGIT == 16 && unwrap_best == UNWRAP_CYCLES_D16 && unwrap_worst == UNWRAP_CYCLES_D16,
          $sformatf("every unwrap at digit %0d takes %0d cycles (%0d to %0d)", GHASH_DIGIT, UNWRAP_CYCLES_D16,
                    unwrap_best, unwrap_worst));

    step("workload: mixed stream of hits and misses");
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(99) < 8) begin
        xts_issue(sealed[$urandom_range(sealed.size() - 1)], serial);
      end else begin
        xts_issue(cached[$urandom_range(cached.size() - 1)], serial);
      end
    end
    wait_all_requests();
    check(fail_count == 0, "every response so far matched the scoreboard");

    $display("FIGURE hit_keys_per_kcycle %0d", throughput);
    $display("FIGURE hit_latency_cycles %0d", worst_latency);
    $display("FIGURE wrap_cycles %0d", wrap_worst);
    $display("FIGURE unwrap_cycles %0d", unwrap_worst);
    $display("FIGURE ghash_digit %0d", GHASH_DIGIT);
  endtask

  // GCM entries against the vector file
  logic [127:0] vectors [0:13*VECTOR_COUNT-1];

  task automatic test_gcm();
    int file;
    logic [255:0] key;
    int index [VECTOR_COUNT];
    logic [511:0] plain [VECTOR_COUNT];
    logic [767:0] sealed [VECTOR_COUNT];
    logic [767:0] seen;
    logic [39:0] base;
    int serial;
    int job;
    int reads;
    int other;

    step("gcm: read the vector file");
    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", VECTOR_FILE));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 13 * VECTOR_COUNT; i++) begin
      vectors[i] = 'x;
    end
    $readmemh(VECTOR_FILE, vectors);
    check(!$isunknown(vectors[13 * VECTOR_COUNT - 1]), $sformatf("%s holds %0d vectors", VECTOR_FILE, VECTOR_COUNT));
    key = {vectors[0], vectors[1]};
    for (int v = 0; v < VECTOR_COUNT; v++) begin
      index[v] = int'(vectors[13 * v + 2][79:64]);
      for (int b = 0; b < 4; b++) begin
        plain[v][128*b +: 128] = vectors[13 * v + 3 + b];
      end
      for (int b = 0; b < 6; b++) begin
        sealed[v][128*b +: 128] = vectors[13 * v + 7 + b];
      end
      check({vectors[13 * v], vectors[13 * v + 1]} == key && vectors[13 * v + 2][63:0] == 64'(v),
            $sformatf("vector %0d: index 0x%04h, one internal key, nonce %0d", v, index[v], v));
    end

    // Place the table so that the entry of vector 0 is split at a 4 KB boundary
    base = 40'h03_0000_0000 + 40'((4032 - 96 * index[0]) & 32'hFF0);
    step($sformatf("gcm: power up with the vector key, table base 0x%010h", base));
    power_up(key, base);
    dram_random(80, 6, 10);

    step("gcm: reload the vector entries from DRAM");
    for (int v = 0; v < VECTOR_COUNT; v++) begin
      job = u_dram.preload_entry(index[v], sealed[v]);
      job_key[job] = plain[v];
      job_key_valid[job] = 1'b1;
      set_value(index[v], plain[v], 1'b1, cycle);
    end
    for (int v = 0; v < VECTOR_COUNT; v++) begin
      request(index[v], serial);
      check(requests[serial].status == STATUS_OK && requests[serial].key == plain[v],
            $sformatf("vector %0d: reload of 0x%04h opens to its plaintext key (%s)", v, index[v],
                      status_name(requests[serial].status)));
    end

    step("gcm: install the vector keys and evict them in order");
    for (int v = 0; v < VECTOR_COUNT; v++) begin
      logic [2:0] status;
      install(index[v], plain[v], 1'b0, status);
      check(status == STATUS_OK && u_dram.entry_retired(index[v]),
            $sformatf("vector %0d: INSTALL of 0x%04h retires its entry", v, index[v]));
      command(OP_EVICT, index[v], status);
      seen = u_dram.peek_entry(index[v]);
      check(status == STATUS_OK, $sformatf("vector %0d: EVICT of 0x%04h answered %s", v, index[v], status_name(status)));
      for (int b = 0; b < 6; b++) begin
        check(seen[128*b +: 128] == sealed[v][128*b +: 128],
              $sformatf("vector %0d beat %0d: DRAM holds %032h, vector %032h", v, b, seen[128*b +: 128],
                        sealed[v][128*b +: 128]));
      end
    end

    step("gcm: reload the entries just sealed");
    for (int v = 0; v < VECTOR_COUNT; v++) begin
      request(index[v], serial);
      check(requests[serial].status == STATUS_OK && requests[serial].key == plain[v],
            $sformatf("vector %0d: spilled entry of 0x%04h reloads to its key", v, index[v]));
    end

    step("gcm: corrupted entries fail their tag check and never fill");
    for (int v = 0; v < VECTOR_COUNT; v++) begin
      logic [2:0] status;
      command(OP_EVICT, index[v], status);
    end
    for (int trial = 0; trial < 5; trial++) begin
      int v;
      int bit_number;
      string what;
      v = trial % VECTOR_COUNT;
      case (trial)
        0: begin bit_number = 128 + $urandom_range(511); what = "ciphertext bit"; end
        1: begin bit_number = 640 + $urandom_range(127); what = "tag bit"; end
        2: begin bit_number = $urandom_range(63); what = "nonce bit"; end
        3: begin bit_number = 64 + $urandom_range(63); what = "beat 0 upper bit"; end
        default: begin bit_number = 128 + 127; what = "first ciphertext byte"; end
      endcase
      u_dram.flip_entry_bit(index[v], bit_number);
      set_value(index[v], '0, 1'b0, cycle);
      request_expect(index[v], STATUS_AUTH_FAIL, $sformatf("%s %0d flipped", what, bit_number), serial);
      reads = u_dram.read_jobs_done;
      request_expect(index[v], STATUS_AUTH_FAIL, "second request after the failed check", serial);
      check(u_dram.read_jobs_done == reads + 1, "the failed entry did not fill a slot (a new reload was read)");
      job = u_dram.preload_entry(index[v], sealed[v]);
      job_key[job] = plain[v];
      job_key_valid[job] = 1'b1;
      set_value(index[v], plain[v], 1'b1, cycle);
      expect_miss_ok(index[v], "restored entry");
      command(OP_EVICT, index[v], status_dummy);
    end

    step("gcm: an entry moved to another index fails on its additional data");
    other = index[0] ^ 16'h0100;
    job = u_dram.preload_entry(other, sealed[0]);
    job_key_valid[job] = 1'b0;
    request_expect(other, STATUS_AUTH_FAIL, "entry of another index", serial);

    step("gcm: retired and never written entries");
    u_dram.poke_retired(index[1]);
    set_value(index[1], '0, 1'b0, cycle);
    reads = u_dram.read_jobs_done;
    request_expect(index[1], STATUS_AUTH_FAIL, "retired entry", serial);
    check(u_dram.read_jobs_done == reads + 1 && u_dram.last_r_beat_cycle < requests[serial].rsp_cycle,
          "a retired entry is read with all six beats before the answer");
    request_expect(index_of(7, 900), STATUS_AUTH_FAIL, "entry never written", serial);
    reg_expect(REG_ERRORS, 32'h4, 32'h4, "ERRORS.AUTH set by AUTH_FAIL");

    test_gcm_hash_keys();
  endtask

  // GCM entries under internal keys whose H sets every reduction bit both ways
  logic [127:0] hash_vectors [0:13*HASH_VECTOR_MAX-1];

  task automatic test_gcm_hash_keys();
    int file;
    int words;
    string line;
    int count;
    int serial;
    logic [2:0] status;

    step("gcm: read the GHASH key vector file");
    file = $fopen(HASH_VECTOR_FILE, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", HASH_VECTOR_FILE));
      return;
    end

    // Count the words, one a line below the title, because unread words are not X in two-state simulation
    words = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 32 && line.substr(0, 1) != "//") begin
        words++;
      end
    end
    $fclose(file);
    count = words / 13;
    if (words % 13 != 0 || count < 1 || count > HASH_VECTOR_MAX) begin
      fail($sformatf("%s holds %0d words, not 13 for each of 1 to %0d vectors", HASH_VECTOR_FILE, words,
                     HASH_VECTOR_MAX));
      return;
    end
    $readmemh(HASH_VECTOR_FILE, hash_vectors, 0, 13 * count - 1);
    check(1'b1, $sformatf("%s holds %0d vectors", HASH_VECTOR_FILE, count));

    for (int v = 0; v < count; v++) begin
      int index;
      int job;
      logic [511:0] plain;
      logic [767:0] sealed;
      logic [767:0] seen;
      index = int'(hash_vectors[13 * v + 2][79:64]);
      for (int b = 0; b < 4; b++) begin
        plain[128*b +: 128] = hash_vectors[13 * v + 3 + b];
      end
      for (int b = 0; b < 6; b++) begin
        sealed[128*b +: 128] = hash_vectors[13 * v + 7 + b];
      end

      // Take the vector's internal key with a core reset
      step($sformatf("gcm: internal key %0d of %0d, index 0x%04h", v + 1, count, index));
      internal_key = {hash_vectors[13 * v], hash_vectors[13 * v + 1]};
      core_reset(4);
      enable_engine();

      // Open the entry that the reference model sealed
      job = u_dram.preload_entry(index, sealed);
      job_key[job] = plain;
      job_key_valid[job] = 1'b1;
      set_value(index, plain, 1'b1, cycle);
      request(index, serial);
      check(requests[serial].status == STATUS_OK && requests[serial].key == plain,
            $sformatf("key %0d: reload of 0x%04h opens to its plaintext (%s)", v + 1, index,
                      status_name(requests[serial].status)));

      // Seal it again as the first spill under this key
      install(index, plain, 1'b0, status);
      check(status == STATUS_OK, $sformatf("key %0d: INSTALL of 0x%04h answered %s", v + 1, index, status_name(status)));
      command(OP_EVICT, index, status);
      seen = u_dram.peek_entry(index);
      check(status == STATUS_OK && seen == sealed,
            $sformatf("key %0d: spill at nonce 0 equals the vector (tag %032h, vector %032h)", v + 1,
                      seen[640 +: 128], sealed[640 +: 128]));
    end
  endtask

  logic [2:0] status_dummy;

  // Register map
  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] resp;
    int set_a [$];
    int serial;
    int low_cycles;
    int index;
    logic [11:0] unmapped [5];

    step("regs: reset values before enable");
    internal_key = random_ikey();
    table_base = DEFAULT_BASE;
    drive_idle();
    repeat (8) @(posedge clk);
    @(posedge clk_cfg);
    por_taken();
    key_taken();
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_por_n = 1'b1;
    present_key();
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reads 0 during the power-on walk, which serves AXI4-Lite");
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL resets to 0");
    reg_expect(REG_TABLE_BASE_LO, 32'h0, 32'hFFFF_FFFF, "TABLE_BASE_LO resets to 0");
    reg_expect(REG_TABLE_BASE_HI, 32'h0, 32'hFFFF_FFFF, "TABLE_BASE_HI resets to 0");
    reg_expect(REG_ERRORS, 32'h0, 32'hFFFF_FFFF, "ERRORS resets to 0");
    reg_expect(REG_HIT_COUNT, 32'h0, 32'hFFFF_FFFF, "HIT_COUNT resets to 0");
    reg_expect(REG_MISS_COUNT, 32'h0, 32'hFFFF_FFFF, "MISS_COUNT resets to 0");
    reg_expect(REG_SPILL_COUNT, 32'h0, 32'hFFFF_FFFF, "SPILL_COUNT resets to 0");
    reg_expect(REG_RELOAD_COUNT, 32'h0, 32'hFFFF_FFFF, "RELOAD_COUNT resets to 0");
    reg_expect(REG_PARITY_SET, 32'h0, 32'hFFFF_FFFF, "PARITY_SET resets to 0");
    reg_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID");
    wait_cycles(300);
    reg_expect(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS: KEY_READY and INIT_DONE set, BUSY clear");
    low_cycles = 0;
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      if (!xts_req_ready && !cmd_ready) low_cycles++;
    end
    check(low_cycles == 100, "xts_req_ready and cmd_ready stay low while CTRL.ENABLE is 0");

    step("regs: read-write fields and unused bits");
    reg_set(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL ignores bits 31 to 1");
    reg_set(REG_TABLE_BASE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_BASE_LO, 32'hFFFF_FFF0, 32'hFFFF_FFFF, "TABLE_BASE_LO bits 3 to 0 read 0");
    reg_set(REG_TABLE_BASE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_TABLE_BASE_HI, 32'h0000_00FF, 32'hFFFF_FFFF, "TABLE_BASE_HI keeps bits 7 to 0");
    reg_set(REG_TABLE_BASE_LO, 32'h0);
    reg_set(REG_TABLE_BASE_HI, 32'h0);

    step("regs: byte strobes");
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(REG_TABLE_BASE_LO, 32'hA5C3_9617 << 0, resp, 4'(1 << lane));
      check(resp == RESP_OKAY, $sformatf("strobe 0b%04b write answered OKAY", 4'(1 << lane)));
    end
    reg_expect(REG_TABLE_BASE_LO, 32'hA5C3_9610, 32'hFFFF_FFFF, "lane by lane writes build the word");
    reg_write(REG_TABLE_BASE_LO, 32'h0000_0000, resp, 4'b0110);
    reg_expect(REG_TABLE_BASE_LO, 32'hA500_0010, 32'hFFFF_FFFF, "strobe 0b0110 clears only bytes 1 and 2");
    reg_write(REG_TABLE_BASE_LO, 32'hFFFF_FFFF, resp, 4'b0000);
    reg_expect(REG_TABLE_BASE_LO, 32'hA500_0010, 32'hFFFF_FFFF, "a write with no strobes changes nothing");
    reg_write(REG_TABLE_BASE_HI, 32'h0000_3C00, resp, 4'b0010);
    reg_expect(REG_TABLE_BASE_HI, 32'h0, 32'hFFFF_FFFF, "TABLE_BASE_HI byte 1 is unused");
    reg_write(REG_CTRL, 32'h0000_0001, resp, 4'b0010);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL.ENABLE needs strobe 0");

    step("regs: read-only registers ignore writes");
    reg_write(REG_STATUS, 32'h0, resp);
    check(resp == RESP_OKAY, "write to STATUS answered OKAY");
    reg_expect(REG_STATUS, 32'h3, 32'h7, "STATUS unchanged");
    reg_write(REG_ID, 32'h0, resp);
    check(resp == RESP_OKAY, "write to ID answered OKAY");
    reg_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID unchanged");
    reg_write(REG_PARITY_SET, 32'h3F, resp);
    reg_expect(REG_PARITY_SET, 32'h0, 32'hFFFF_FFFF, "PARITY_SET unchanged");

    step("regs: unmapped offsets answer SLVERR");
    unmapped = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, resp);
      check(resp == RESP_SLVERR && data == 32'h0, $sformatf("read of 0x%03h: SLVERR, data 0 (%b, 0x%08h)",
                                                           unmapped[i], resp, data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, resp);
      check(resp == RESP_SLVERR, $sformatf("write of 0x%03h: SLVERR (%b)", unmapped[i], resp));
    end
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL unchanged by unmapped writes");
    reg_expect(REG_TABLE_BASE_LO, 32'hA500_0010, 32'hFFFF_FFFF, "TABLE_BASE_LO unchanged by unmapped writes");
    reg_read(REG_ID | 12'h3, data, resp);
    check(resp == RESP_OKAY && data == BLOCK_ID, "address bits 1 and 0 are ignored");

    step("regs: enable");
    enable_engine();
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL.ENABLE reads 1");
    reg_expect(REG_TABLE_BASE_HI, {24'h0, DEFAULT_BASE[39:32]}, 32'hFFFF_FFFF, "TABLE_BASE_HI holds the base");
    dram_random(70, 10, 10);

    step("regs: event counters");
    seal_in_dram(index_of(3, 1), random_key());
    seal_in_dram(index_of(4, 1), random_key());
    install_set(5, 1, 2, 1'b0, set_a);
    wait_until_idle();
    reg_set(REG_HIT_COUNT, 32'h1234);
    reg_set(REG_MISS_COUNT, 32'h0);
    reg_write(REG_SPILL_COUNT, 32'h0, resp, 4'b0001);
    reg_write(REG_RELOAD_COUNT, 32'hFFFF_FFFF, resp, 4'b1000);
    reg_expect(REG_HIT_COUNT, 32'h0, 32'hFFFF_FFFF, "a write clears HIT_COUNT");
    reg_expect(REG_SPILL_COUNT, 32'h0, 32'hFFFF_FFFF, "a one-byte write clears SPILL_COUNT");
    reg_expect(REG_RELOAD_COUNT, 32'h0, 32'hFFFF_FFFF, "a one-byte write clears RELOAD_COUNT");
    expect_hit(set_a[0], "counted hit");
    expect_hit(set_a[1], "counted hit");
    expect_hit(set_a[0], "counted hit");
    expect_miss_ok(index_of(3, 1), "counted miss");
    for (int i = 0; i < 3; i++) begin
      xts_issue(index_of(4, 1), serial);
    end
    wait_all_requests();
    expect_command(OP_EVICT, set_a[0], STATUS_OK, "counted spill");
    wait_until_idle();
    reg_expect(REG_HIT_COUNT, 32'd3, 32'hFFFF_FFFF, "HIT_COUNT counts 3 hits");
    reg_expect(REG_MISS_COUNT, 32'd4, 32'hFFFF_FFFF, "MISS_COUNT counts one miss and one allocation with two merges");
    reg_expect(REG_RELOAD_COUNT, 32'd2, 32'hFFFF_FFFF, "RELOAD_COUNT counts 2 fills");
    reg_expect(REG_SPILL_COUNT, 32'd1, 32'hFFFF_FFFF, "SPILL_COUNT counts 1 sealed write and no retire writes");
    reg_expect(REG_HIT_COUNT, 32'd3, 32'hFFFF_FFFF, "a read leaves HIT_COUNT as it was");
    reg_expect(REG_MISS_COUNT, 32'd4, 32'hFFFF_FFFF, "a read leaves MISS_COUNT as it was");
    reg_expect(REG_RELOAD_COUNT, 32'd2, 32'hFFFF_FFFF, "a read leaves RELOAD_COUNT as it was");
    reg_expect(REG_SPILL_COUNT, 32'd1, 32'hFFFF_FFFF, "a read leaves SPILL_COUNT as it was");

    step("regs: an INSTALL is not a fill");
    reg_set(REG_RELOAD_COUNT, 32'h0);
    seal_in_dram(index_of(6, 1), random_key());
    expect_install(set_a[1], random_key(), 1'b0, "INSTALL over a cached key");
    wait_until_idle();
    reg_expect(REG_RELOAD_COUNT, 32'd0, 32'hFFFF_FFFF, "RELOAD_COUNT does not count INSTALLs");
    expect_miss_ok(index_of(6, 1), "reload after the INSTALLs");
    reg_expect(REG_RELOAD_COUNT, 32'd1, 32'hFFFF_FFFF, "RELOAD_COUNT counts the one fill");

    step("regs: a read and a write offered in the same cycle");
    for (int round = 0; round < 4; round++) begin
      logic [31:0] read_data;
      logic [1:0] read_resp;
      logic [1:0] write_resp;
      logic [31:0] base_high;
      base_high = 32'h40 + round;
      if (round[0]) begin
        reg_expect(REG_ID, BLOCK_ID, 32'hFFFF_FFFF, "a read goes first");
      end else begin
        reg_set(REG_TABLE_BASE_HI, 32'(DEFAULT_BASE[39:32]));
      end
      fork
        reg_write(REG_TABLE_BASE_HI, base_high, write_resp);
        reg_read(REG_ID, read_data, read_resp);
      join
      check(write_resp == 2'b00 && read_resp == 2'b00 && read_data == BLOCK_ID,
            $sformatf("both answered OKAY, ID 0x%08h (write %b, read %b)", read_data, write_resp, read_resp));
      reg_expect(REG_TABLE_BASE_HI, base_high, 32'hFF, "the write of the pair took effect");
    end

    step("regs: a stream of writes never holds off a read, nor reads a write");
    begin
      int stream_ahead;
      bit done;
      u_cfg.stream_against(1'b1, 8, REG_TABLE_BASE_HI, 32'h50, REG_ID, stream_ahead, done);
      check(done && stream_ahead >= 0 && stream_ahead < 8,
            $sformatf("read taken while writes were still offered (after %0d of 8 back-to-back writes)", stream_ahead));
      reg_expect(REG_TABLE_BASE_HI, 32'h57, 32'hFF, "the last write of the stream took effect");
      u_cfg.stream_against(1'b0, 8, REG_TABLE_BASE_HI, 32'h60, REG_ID, stream_ahead, done);
      check(done && stream_ahead >= 0 && stream_ahead < 8,
            $sformatf("write taken while reads were still offered (after %0d of 8 back-to-back reads)", stream_ahead));
      reg_expect(REG_TABLE_BASE_HI, 32'h60, 32'hFF, "the held write took effect");
    end
    reg_set(REG_TABLE_BASE_HI, 32'(DEFAULT_BASE[39:32]));

    step("regs: STATUS.BUSY and clearing ENABLE");
    u_dram.hold_r = 1'b1;
    xts_issue(set_a[0], serial);
    wait_reads_started(u_dram.ar_count + 1);
    reg_expect(REG_STATUS, 32'h7, 32'h7, "STATUS.BUSY set while a miss entry is live");
    reg_set(REG_CTRL, 32'h0);
    wait_cycles(8);
    check(!xts_req_ready && !cmd_ready, "clearing ENABLE drops xts_req_ready and cmd_ready");
    u_dram.hold_r = 1'b0;
    xts_wait(serial);
    check(requests[serial].done && requests[serial].status == STATUS_OK,
          "the miss accepted before ENABLE fell completes with OK");
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h3, 32'h7, "STATUS.BUSY clear when idle");
    reg_set(REG_CTRL, 32'h1);
    wait_cycles(8);
    check(xts_req_ready && cmd_ready, "setting ENABLE raises the readies again");

    step("regs: sticky errors and write-one-to-clear");
    begin
      int pinned [$];
      logic [2:0] status;
      cmd_issue(OP_PIN, index_of(9, 1), '0, 1'b0, serial, 2);
      cmd_wait(serial);
      check(commands[serial].status == STATUS_BAD_COMMAND, "two-beat PIN answered BAD_COMMAND");
      install_set(10, 1, 4, 1'b1, pinned);
      request_expect(index_of(10, 9), STATUS_PINNED_SET, "fully pinned set", serial);
      request_expect(index_of(11, 9), STATUS_AUTH_FAIL, "entry never written", serial);
      u_dram.read_error_entry[index_of(3, 1)] = RESP_SLVERR;
      command(OP_EVICT, index_of(3, 1), status);
      request_expect(index_of(3, 1), STATUS_DRAM_ERROR, "read error", serial);
      u_dram.next_write_resp = RESP_SLVERR;
      u_dram.next_write_sealed_only = 1'b1;
      expect_command(OP_EVICT, set_a[1], STATUS_DRAM_ERROR, "spill write error");
      kse_sram_fault_pkg::tag_flip_set = 5;
      kse_sram_fault_pkg::tag_flip_bit = 0;
      @(posedge clk);
      kse_sram_fault_pkg::tag_flip_request = 1'b1;
      wait_cycles(2);
      request(set_a[1], serial);
      if (requests[serial].status != STATUS_OK) begin
        set_value(set_a[1], '0, 1'b0, cycle);
      end
      wait_until_idle();
      reg_expect(REG_ERRORS, 32'h3F, 32'hFFFF_FFFF, "ERRORS has all six bits set");
      reg_expect(REG_PARITY_SET, 32'd5, 32'hFFFF_FFFF, "PARITY_SET records set 5");
      reg_set(REG_ERRORS, 32'h1);
      reg_expect(REG_ERRORS, 32'h3E, 32'hFFFF_FFFF, "writing 1 to bit 0 clears only DRAM_READ");
      reg_set(REG_ERRORS, 32'h0);
      reg_expect(REG_ERRORS, 32'h3E, 32'hFFFF_FFFF, "writing 0 clears nothing");
      reg_write(REG_ERRORS, 32'hFFFF_FFFF, resp, 4'b0010);
      reg_expect(REG_ERRORS, 32'h3E, 32'hFFFF_FFFF, "a write without strobe 0 clears nothing");
      reg_set(REG_ERRORS, 32'h0A);
      reg_expect(REG_ERRORS, 32'h34, 32'hFFFF_FFFF, "writing 0x0A clears DRAM_WRITE and PARITY");
      reg_set(REG_ERRORS, 32'hFFFF_FFFF);
      reg_expect(REG_ERRORS, 32'h0, 32'hFFFF_FFFF, "writing all ones clears the rest");
    end
  endtask

  // Commands, INSTALL ordering and retired entries
  task automatic test_commands();
    int indices [$];
    int pinned [$];
    int serial;
    int cmd_serial;
    int jobs;
    int victim;
    logic [2:0] status;
    logic [511:0] key_one;
    logic [511:0] key_two;
    logic [511:0] key;

    step("commands: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(75, 8, 10);

    step("commands: INSTALL, hit, overwrite with a complementary key");
    key_one = random_key();
    expect_install(index_of(1, 1), key_one, 1'b0, "first install");
    check(u_dram.entry_retired(index_of(1, 1)), "INSTALL wrote a retired entry before its response");
    expect_hit(index_of(1, 1), "installed key");
    expect_install(index_of(1, 1), ~key_one, 1'b0, "install over a cached dirty key");
    expect_hit(index_of(1, 1), "the new key, not an OR of the two");

    step("commands: a refilled way returns the new key");
    key_one = {16{32'hF0F0_0F0F}};
    expect_install(index_of(2, 1), key_one, 1'b0, "way holder");
    expect_command(OP_EVICT, index_of(2, 1), STATUS_OK, "evict to free the way");
    expect_install(index_of(2, 2), ~key_one, 1'b0, "new key into the freed way");
    expect_hit(index_of(2, 2), "refilled way");
    expect_miss_ok(index_of(2, 1), "evicted key reloads exactly");
    expect_hit(index_of(2, 2), "refilled way after the reload");

    step("commands: PIN, UNPIN and EVICT of indices that are not cached");
    expect_command(OP_PIN, index_of(3, 7), STATUS_NOT_PRESENT, "PIN");
    expect_command(OP_UNPIN, index_of(3, 7), STATUS_NOT_PRESENT, "UNPIN");
    expect_command(OP_EVICT, index_of(3, 7), STATUS_NOT_PRESENT, "EVICT");

    step("commands: a pinned key survives replacement, EVICT clears the pin");
    seal_in_dram(index_of(4, 9), random_key());
    expect_install(index_of(4, 1), random_key(), 1'b1, "pinned install");
    expect_command(OP_PIN, index_of(4, 1), STATUS_OK, "PIN of a pinned key");
    install_set(4, 2, 6, 1'b0, indices);
    expect_hit(index_of(4, 1), "pinned key after six replacements");
    expect_command(OP_UNPIN, index_of(4, 1), STATUS_OK, "UNPIN");
    expect_command(OP_PIN, index_of(4, 1), STATUS_OK, "PIN again");
    jobs = sealed_jobs_of(index_of(4, 1));
    expect_command(OP_EVICT, index_of(4, 1), STATUS_OK, "EVICT of a pinned dirty key");
    check(sealed_jobs_of(index_of(4, 1)) == jobs + 1, "EVICT spilled the dirty key");
    expect_miss_ok(index_of(4, 1), "evicted pinned key reloads");
    jobs = u_dram.write_jobs_done;
    expect_command(OP_EVICT, index_of(4, 1), STATUS_OK, "EVICT of a clean key");
    check(u_dram.write_jobs_done == jobs, "EVICT of a clean key writes nothing");
    expect_command(OP_EVICT, index_of(4, 1), STATUS_NOT_PRESENT, "second EVICT");

    step("commands: a fully pinned set");
    seal_in_dram(index_of(6, 9), random_key());
    install_set(6, 1, 4, 1'b1, pinned);
    key = random_key();
    jobs = u_dram.write_jobs_done;
    install(index_of(6, 8), key, 1'b0, status);
    check(status == STATUS_PINNED_SET && u_dram.write_jobs_done == jobs,
          $sformatf("INSTALL into a fully pinned set: PINNED_SET, no DRAM write (%s)", status_name(status)));
    request(index_of(6, 9), serial);
    check(requests[serial].status == STATUS_PINNED_SET && latency(serial) <= HIT_LATENCY_LIMIT,
          $sformatf("request into a fully pinned set: PINNED_SET at once (%s, %0d)",
                    status_name(requests[serial].status), latency(serial)));
    foreach (pinned[i]) begin
      expect_hit(pinned[i], "pinned key unchanged");
    end
    reg_expect(REG_ERRORS, 32'h10, 32'h10, "ERRORS.PINNED_SET");
    expect_command(OP_UNPIN, pinned[2], STATUS_OK, "UNPIN one way");
    expect_miss_ok(index_of(6, 9), "request after UNPIN reloads");
    request_expect(index_of(6, 8), STATUS_AUTH_FAIL, "index of the refused INSTALL was never installed", serial);

    step("commands: wrong beat sequences");
    expect_install(index_of(7, 1), random_key(), 1'b0, "target");
    cmd_issue(OP_INSTALL, index_of(7, 1), random_key(), 1'b0, cmd_serial, 2);
    cmd_wait(cmd_serial);
    check(commands[cmd_serial].status == STATUS_BAD_COMMAND, "INSTALL ending on beat 1: BAD_COMMAND");
    cmd_issue(OP_INSTALL, index_of(7, 1), random_key(), 1'b0, cmd_serial, 6);
    cmd_wait(cmd_serial);
    check(commands[cmd_serial].status == STATUS_BAD_COMMAND, "INSTALL ending on beat 5: BAD_COMMAND");
    cmd_issue(OP_EVICT, index_of(7, 1), '0, 1'b0, cmd_serial, 3);
    cmd_wait(cmd_serial);
    check(commands[cmd_serial].status == STATUS_BAD_COMMAND, "three-beat EVICT: BAD_COMMAND");
    cmd_issue(OP_PIN, index_of(7, 1), '0, 1'b0, cmd_serial, 2);
    cmd_wait(cmd_serial);
    check(commands[cmd_serial].status == STATUS_BAD_COMMAND, "two-beat PIN: BAD_COMMAND");
    expect_hit(index_of(7, 1), "key unchanged by the bad commands");
    expect_command(OP_UNPIN, index_of(7, 1), STATUS_OK, "next command after them");
    reg_expect(REG_ERRORS, 32'h20, 32'h20, "ERRORS.BAD_COMMAND");

    step("commands: PIN, UNPIN and EVICT wait for a reload or a spill of their index");
    seal_in_dram(index_of(9, 1), random_key());
    u_dram.hold_r = 1'b1;
    xts_issue(index_of(9, 1), serial);
    wait_reads_started(u_dram.ar_count + 1);
    cmd_issue(OP_PIN, index_of(9, 1), '0, 1'b0, cmd_serial);
    wait_cycles(60);
    check(!commands[cmd_serial].done, "PIN waits while a reload of its index is in flight");
    u_dram.hold_r = 1'b0;
    cmd_wait(cmd_serial);
    xts_wait(serial);
    check(commands[cmd_serial].status == STATUS_OK && requests[serial].status == STATUS_OK,
          "PIN acts on the filled key");
    expect_command(OP_UNPIN, index_of(9, 1), STATUS_OK, "UNPIN of the filled key");
    expect_install(index_of(9, 2), random_key(), 1'b0, "dirty key");
    u_dram.hold_b = 1'b1;
    begin
      int evict_serial;
      cmd_issue(OP_EVICT, index_of(9, 2), '0, 1'b0, evict_serial);
      wait_write_held(index_of(9, 2));
      cmd_issue(OP_UNPIN, index_of(9, 2), '0, 1'b0, cmd_serial);
      wait_cycles(60);
      check(commands[evict_serial].done == 0 && !commands[cmd_serial].done,
            "UNPIN waits for the write response of the spill of its index");
      u_dram.hold_b = 1'b0;
      cmd_wait(evict_serial);
      cmd_wait(cmd_serial);
      check(commands[evict_serial].status == STATUS_OK && commands[cmd_serial].status == STATUS_NOT_PRESENT,
            $sformatf("EVICT OK, then UNPIN finds the index gone (%s)", status_name(commands[cmd_serial].status)));
    end
    expect_command(OP_EVICT, index_of(9, 1), STATUS_OK, "EVICT of a clean key");
    expect_command(OP_EVICT, index_of(9, 2), STATUS_NOT_PRESENT, "EVICT of an evicted key");
    expect_miss_ok(index_of(9, 2), "the evicted dirty key reloads");

    pin_sweep();
  endtask

  // A request and a PIN one edge apart, swept across the end of a reload of their index.
  // A request that hits at once is behind the fill's tag write, where the miss entry
  // takes no more waiters, so the PIN right behind it must act in its first pass. Only
  // the answers that the fill still owes, which rank above commands, may delay it.
  task automatic pin_sweep();
    int index;
    int spare;
    int first;
    int probe;
    int cmd_serial;
    int miss_latency;
    int hit_latency;
    int pin_latency;
    int behind_fill;
    int late;
    logic [2:0] status;

    step("commands: time a reload, a hit and a PIN with the DRAM always ready");
    dram_always_ready();
    index = index_of(10, 1);
    spare = index_of(11, 1);
    seal_in_dram(index, random_key());
    request(index, first);
    miss_latency = latency(first);
    request(index, probe);
    hit_latency = latency(probe);
    cmd_issue(OP_PIN, index, '0, 1'b0, cmd_serial);
    cmd_wait(cmd_serial);
    pin_latency = int'(commands[cmd_serial].rsp_cycle - commands[cmd_serial].beat0_cycle);
    check(requests[first].status == STATUS_OK && requests[probe].status == STATUS_OK &&
          commands[cmd_serial].status == STATUS_OK && miss_latency > hit_latency,
          $sformatf("reload in %0d cycles, hit in %0d, PIN answered %0d cycles after its beat",
                    miss_latency, hit_latency, pin_latency));

    step("commands: a request and a PIN at 6 offsets before the reload is answered, on every miss entry");
    behind_fill = 0;
    late = 0;
    for (int offset = miss_latency - 10; offset < miss_latency - 4; offset++) begin
      int checked;
      int slowest;
      checked = 0;
      slowest = 0;

      // An INSTALL, an EVICT and the miss take three entries per trial, so the
      // eight trials at one offset put the reload on each entry of the table.
      for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
        int owed;
        int taken;
        bit hit_at_once;

        // Drop the key from the cache, then miss on it again
        install(spare, random_key(), 1'b0, status);
        if (status !== STATUS_OK) begin
          fail($sformatf("offset %0d: INSTALL of the spare index answered %s", offset, status_name(status)));
        end
        command(OP_EVICT, index, status);
        if (status !== STATUS_OK) begin
          fail($sformatf("offset %0d: EVICT before the reload answered %s", offset, status_name(status)));
        end
        xts_issue(index, first);
        while (requests[first].req_cycle == FOREVER) @(posedge clk);
        repeat (offset - 1) @(posedge clk);
        xts_issue(index, probe);
        @(posedge clk);
        cmd_issue(OP_PIN, index, '0, 1'b0, cmd_serial);
        xts_wait(first, 1000);
        xts_wait(probe, 1000);
        cmd_wait(cmd_serial, 1000);
        if (requests[first].status != STATUS_OK || requests[probe].status != STATUS_OK ||
            commands[cmd_serial].status != STATUS_OK) begin
          fail($sformatf("offset %0d: miss %s, request %s, PIN %s, all expected OK", offset,
                         status_name(requests[first].status), status_name(requests[probe].status),
                         status_name(commands[cmd_serial].status)));
        end

        // Judge the PIN only behind a request that hit at once
        taken = int'(commands[cmd_serial].rsp_cycle - commands[cmd_serial].beat0_cycle);
        owed = (requests[first].rsp_cycle > commands[cmd_serial].beat0_cycle) ? 1 : 0;
        hit_at_once = requests[probe].status == STATUS_OK && latency(probe) == hit_latency &&
                      commands[cmd_serial].beat0_cycle > requests[probe].req_cycle;
        if (hit_at_once) begin
          checked++;
          slowest = (taken > slowest) ? taken : slowest;
          behind_fill += owed;
          if (taken > pin_latency + owed) begin
            late++;
            fail($sformatf("offset %0d, trial %0d: PIN behind a hit answered in %0d cycles, at most %0d with %0d owed answers",
                           offset, repeat_count, taken, pin_latency + owed, owed));
          end
        end
      end
      $display("  offset %0d: request hit at once in %0d of 8 trials, slowest PIN behind it %0d cycles",
               offset, checked, slowest);
    end
    check(behind_fill > 0, $sformatf("%0d PINs right behind a hit while the fill still owed its answer", behind_fill));
    check(late == 0, "every PIN behind a hit acted in its first pass");
  endtask

  // INSTALL against reloads, spills and hits of its own index
  task automatic test_install_order();
    int indices [$];
    int serial;
    int cmd_serial;
    int jobs;
    int victim;
    logic [2:0] status;
    logic [511:0] key_one;
    logic [511:0] key_two;

    step("install_order: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(75, 8, 10);
    expect_install(index_of(2, 1), random_key(), 1'b0, "a key for later");
    expect_command(OP_EVICT, index_of(2, 1), STATUS_OK, "spilled");

    step("install_order: INSTALL with a victim spill");
    install_set(8, 1, 4, 1'b0, indices);
    jobs = u_dram.write_jobs_done;
    expect_install(index_of(8, 5), random_key(), 1'b0, "fifth key into a full dirty set");
    victim = last_spill_index();
    check(u_dram.write_jobs_done == jobs + 2 && victim inside {indices},
          $sformatf("the dirty victim 0x%04h was spilled before the retire write", victim));
    expect_hit(index_of(8, 5), "new key");
    expect_miss_ok(victim, "victim reloads");

    step("install_order: INSTALL against a reload of its index in flight");
    key_one = random_key();
    key_two = random_key();
    seal_in_dram(index_of(12, 1), key_one);
    u_dram.hold_r = 1'b1;
    begin
      int first;
      int second;
      int after;
      xts_issue(index_of(12, 1), first);
      wait_reads_started(u_dram.ar_count + 1);
      cmd_issue(OP_INSTALL, index_of(12, 1), key_two, 1'b0, cmd_serial);
      wait_cycles(5);
      xts_issue(index_of(12, 1), second);
      wait_cycles(60);
      check(!commands[cmd_serial].done, "INSTALL waits while the reload of its index is in flight");
      u_dram.hold_r = 1'b0;
      xts_wait(first);
      xts_wait(second);
      cmd_wait(cmd_serial);
      check(requests[first].status == STATUS_OK &&
            (requests[first].key == key_one || requests[first].key == key_two),
            "request ahead of the INSTALL gets one whole key");
      check(requests[second].status == STATUS_OK &&
            (requests[second].key == key_one || requests[second].key == key_two),
            "request during the INSTALL gets one whole key");
      check(commands[cmd_serial].status == STATUS_OK, "INSTALL completes with OK");
      request(index_of(12, 1), after);
      check(requests[after].status == STATUS_OK && requests[after].key == key_two,
            "after the INSTALL response only the new key is returned");
    end

    step("install_order: request between the beats of an INSTALL of a cached index");
    key_one = random_key();
    key_two = random_key();
    expect_install(index_of(13, 1), key_one, 1'b0, "old key");
    begin
      int early;
      int late;
      cmd_issue(OP_INSTALL, index_of(13, 1), key_two, 1'b0, cmd_serial, -1, 2, 80);
      while (commands[cmd_serial].beat0_cycle == FOREVER) @(posedge clk);
      xts_issue(index_of(13, 1), early);
      wait_cycles(20);
      xts_issue(index_of(13, 1), late);
      xts_wait(early);
      xts_wait(late);
      cmd_wait(cmd_serial);
      check(requests[early].status == STATUS_OK &&
            (requests[early].key == key_one || requests[early].key == key_two),
            "request at beat 0 gets one whole key");
      check(requests[late].status == STATUS_OK &&
            (requests[late].key == key_one || requests[late].key == key_two),
            $sformatf("request during the pause gets one whole key (%s, answered at %0d, last beat at %0d)",
                      requests[late].key == key_two ? "new" : "old", requests[late].rsp_cycle,
                      commands[cmd_serial].last_cycle));
      check(commands[cmd_serial].status == STATUS_OK, "paused INSTALL completes with OK");
      expect_hit(index_of(13, 1), "new key");
    end

    step("install_order: INSTALL against a spill of its index in flight");
    key_two = random_key();
    expect_install(index_of(14, 1), random_key(), 1'b0, "dirty key");
    u_dram.hold_b = 1'b1;
    begin
      int evict_serial;
      int retires;
      cmd_issue(OP_EVICT, index_of(14, 1), '0, 1'b0, evict_serial);
      wait_write_held(index_of(14, 1));
      cmd_issue(OP_INSTALL, index_of(14, 1), key_two, 1'b0, cmd_serial);
      retires = u_dram.aw_count;
      wait_cycles(60);
      check(!commands[cmd_serial].done && u_dram.aw_count == retires,
            "INSTALL waits for the write response of the spill of its index");
      u_dram.hold_b = 1'b0;
      cmd_wait(evict_serial);
      cmd_wait(cmd_serial);
      check(commands[evict_serial].status == STATUS_OK && commands[cmd_serial].status == STATUS_OK,
            "EVICT then INSTALL complete with OK");
      expect_hit(index_of(14, 1), "installed key");
    end

    step("install_order: a replaced key never returns after a core reset");
    key_one = random_key();
    key_two = random_key();
    seal_in_dram(index_of(15, 1), key_one);
    expect_install(index_of(15, 1), key_two, 1'b0, "replacement key, dirty in the cache only");
    core_reset(4);
    enable_engine();
    request(index_of(15, 1), serial);
    check(requests[serial].status == STATUS_AUTH_FAIL,
          $sformatf("request after the reset gets AUTH_FAIL, never the old key (%s)",
                    status_name(requests[serial].status)));
    expect_miss_ok(index_of(2, 1), "a key spilled before the reset reloads");

    install_sweep();
  endtask

  // One request swept across the end of an INSTALL of its own index. Eight INSTALLs at each
  // offset allocate eight miss entries in a row, so every entry of the table ends an INSTALL
  // with a request right behind its tag write.
  task automatic install_sweep();
    int index;
    int cmd_serial;
    int serial;
    int span;
    int misses;
    logic [2:0] status;
    logic [511:0] old_key;
    logic [511:0] new_key;

    step("install_order: time an INSTALL of a cached index with the DRAM always ready");
    dram_always_ready();
    index = index_of(17, 1);
    new_key = random_key();
    expect_install(index, new_key, 1'b0, "key to replace");
    cmd_issue(OP_INSTALL, index, random_key(), 1'b0, cmd_serial);
    cmd_wait(cmd_serial);
    span = int'(commands[cmd_serial].rsp_cycle - commands[cmd_serial].last_cycle);
    check(commands[cmd_serial].status == STATUS_OK && span > 0,
          $sformatf("INSTALL answered %0d cycles after its last beat", span));
    new_key = commands[cmd_serial].key;

    step($sformatf("install_order: a request at each of %0d offsets after the last beat, eight INSTALLs each", span + 4));
    misses = 0;
    for (int offset = 0; offset < span + 4; offset++) begin
      for (int repeat_count = 0; repeat_count < 8; repeat_count++) begin
        bit good;
        old_key = new_key;
        new_key = random_key();
        cmd_issue(OP_INSTALL, index, new_key, 1'b0, cmd_serial);
        while (commands[cmd_serial].last_cycle == FOREVER) @(posedge clk);
        repeat (offset) @(posedge clk);
        xts_issue(index, serial);
        cmd_wait(cmd_serial, 1000);
        xts_wait(serial, 1000);
        wait_cycles(2);

        // Require OK with one whole key, at most a hit's latency after the INSTALL's response
        good = commands[cmd_serial].done && commands[cmd_serial].status == STATUS_OK &&
               requests[serial].done && requests[serial].status == STATUS_OK &&
               (requests[serial].key == old_key || requests[serial].key == new_key) &&
               requests[serial].rsp_cycle <= HIT_LATENCY_LIMIT +
                 ((requests[serial].req_cycle > commands[cmd_serial].rsp_cycle) ? requests[serial].req_cycle
                                                                                 : commands[cmd_serial].rsp_cycle);
        if (!good) begin
          misses++;
          fail($sformatf("offset %0d: request answered %s with the %s key at cycle %0d, INSTALL answered %s at %0d",
                         offset, status_name(requests[serial].status),
                         (requests[serial].key == new_key) ? "new" : (requests[serial].key == old_key) ? "old" : "other",
                         requests[serial].rsp_cycle, status_name(commands[cmd_serial].status),
                         commands[cmd_serial].rsp_cycle));
        end
      end
    end
    check(misses == 0, $sformatf("%0d requests swept across INSTALLs, each answered OK with one whole key in time",
                                 8 * (span + 4)));
    expect_hit(index, "last installed key");
  endtask

  // Conflicts in the tag pipeline
  task automatic test_conflicts();
    int indices [$];
    int sealed [$];
    int hits [$];
    int serials [$];
    int serial;
    int accepted;
    int victim;
    logic [2:0] status;

    step("conflicts: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(80, 10, 10);

    step("conflicts: back-to-back misses to one empty set");
    for (int i = 0; i < 3; i++) begin
      seal_in_dram(index_of(0, i * 1), random_key());
    end
    serials.delete();
    for (int i = 0; i < 3; i++) begin
      xts_issue(index_of(0, i), serial);
      serials.push_back(serial);
    end
    wait_all_requests();
    foreach (serials[i]) begin
      check(requests[serials[i]].status == STATUS_OK, $sformatf("miss %0d of three to set 0 answered OK", i));
    end
    for (int i = 0; i < 3; i++) begin
      expect_hit(index_of(0, i), "each miss took its own way");
    end

    step("conflicts: a miss merges in the cycle after its allocation");
    seal_in_dram(index_of(2, 5), random_key());
    accepted = u_dram.ar_count;
    serials.delete();
    for (int i = 0; i < 3; i++) begin
      xts_issue(index_of(2, 5), serial);
      serials.push_back(serial);
    end
    wait_all_requests();
    check(u_dram.ar_count == accepted + 1, $sformatf("three back-to-back requests share one reload (%0d reads)",
                                                     u_dram.ar_count - accepted));
    foreach (serials[i]) begin
      check(requests[serials[i]].status == STATUS_OK, $sformatf("merged request %0d answered OK", i));
    end

    step("conflicts: back-to-back misses to a full dirty set");
    seal_in_dram(index_of(1, 20), random_key());
    seal_in_dram(index_of(1, 21), random_key());
    install_set(1, 1, 4, 1'b0, indices);
    begin
      int first_job;
      int victims [$];
      first_job = u_dram.job_count;
      xts_issue(index_of(1, 20), serial);
      xts_issue(index_of(1, 21), serial);
      wait_all_requests();
      wait_until_idle();
      for (int job = first_job + 1; job <= u_dram.job_count; job++) begin
        if (u_dram.job_kind[job] == JOB_SEALED) victims.push_back(u_dram.job_index[job]);
      end
      check(victims.size() == 2 && victims[0] != victims[1] && victims[0] inside {indices} && victims[1] inside {indices},
            $sformatf("the two misses spilled two distinct dirty victims (%0d spills)", victims.size()));
    end
    expect_hit(index_of(1, 20), "first miss");
    expect_hit(index_of(1, 21), "second miss");
    foreach (indices[i]) request(indices[i], serial);

    step("conflicts: miss beside a PIN of the victim");
    for (int trial = 0; trial < 12; trial++) begin
      int set;
      int pin_index;
      int offset;
      int cmd_serial;
      int spills;
      set = 16 + trial;
      offset = trial / 4 - 1;
      seal_in_dram(index_of(set, 30), random_key());
      install_set(set, 1, 4, 1'b0, indices);
      pin_index = indices[trial % 4];
      spills = sealed_jobs_seen;
      if (offset < 0) begin
        cmd_issue(OP_PIN, pin_index, '0, 1'b0, cmd_serial);
        wait_cycles(1);
        xts_issue(index_of(set, 30), serial);
      end else begin
        xts_issue(index_of(set, 30), serial);
        wait_cycles(offset);
        cmd_issue(OP_PIN, pin_index, '0, 1'b0, cmd_serial);
      end
      xts_wait(serial);
      cmd_wait(cmd_serial);
      wait_until_idle();
      victim = last_spill_index();
      check(requests[serial].status == STATUS_OK, $sformatf("trial %0d: the miss is answered OK", trial));
      if (commands[cmd_serial].status == STATUS_OK) begin
        check(victim != pin_index, $sformatf("trial %0d: PIN OK, so 0x%04h was not the victim", trial, pin_index));
        for (int i = 0; i < 4; i++) begin
          expect_install(index_of(set, 40 + i), random_key(), 1'b0, "replace the unpinned ways");
        end
        expect_hit(pin_index, $sformatf("trial %0d: pinned key survives", trial));
        expect_command(OP_UNPIN, pin_index, STATUS_OK, "unpin");
      end else begin
        check(commands[cmd_serial].status == STATUS_NOT_PRESENT && victim == pin_index,
              $sformatf("trial %0d: PIN %s only when 0x%04h was the victim (victim 0x%04h)", trial,
                        status_name(commands[cmd_serial].status), pin_index, victim));
      end
      for (int i = 0; i < 4; i++) begin
        request(indices[i], serial);
      end
    end

    step("conflicts: merges into a fully pinned set");
    install_set(30, 1, 4, 1'b1, indices);
    serials.delete();
    for (int i = 0; i < 4; i++) begin
      xts_issue(index_of(30, (i < 3) ? 9 : 10), serial);
      serials.push_back(serial);
    end
    wait_all_requests(3000);
    foreach (serials[i]) begin
      check(requests[serials[i]].done && requests[serials[i]].status == STATUS_PINNED_SET,
            $sformatf("back-to-back request %0d to a fully pinned set: PINNED_SET", i));
    end

  endtask

  function automatic void show_accepts(int first, int last);
    string text;
    text = "";
    for (int s = first; s <= last; s++) begin
      text = {text, (requests[s].req_cycle == FOREVER) ? " -" : $sformatf(" %0d", requests[s].req_cycle)};
    end
    $display("  accepted at:%s (now %0d)", text, cycle);
  endfunction

  // Miss table, waiter list and reserved ways
  task automatic test_capacity();
    int indices [$];
    int sealed [$];
    int hits [$];
    int serials [$];
    int serial;
    int accepted;
    int victim;
    logic [2:0] status;

    step("capacity: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(80, 10, 10);
    for (int set = 40; set < 42; set++) begin
      install_set(set, 1, 4, 1'b0, indices);
      foreach (indices[i]) hits.push_back(indices[i]);
    end

    step("capacity: nine distinct misses with eight miss entries");
    dram_random(100, 0, 0);
    sealed.delete();
    for (int i = 0; i < 9; i++) begin
      seal_in_dram(index_of(56 + (i % 8), 10 + i), random_key());
      sealed.push_back(index_of(56 + (i % 8), 10 + i));
    end
    u_dram.hold_r = 1'b1;
    accepted = outstanding;
    foreach (sealed[i]) xts_issue(sealed[i], serial);
    for (int i = 0; i < 8; i++) xts_issue(hits[i], serial);
    wait_cycles(200);
    show_accepts(request_serial - 16, request_serial);
    check(outstanding - accepted >= 9 && xts_queue.size() > 0 && !xts_req_ready,
          $sformatf("the ninth miss replays and holds xts_req_ready low (%0d of 17 accepted)",
                    outstanding - accepted));
    u_dram.hold_r = 1'b0;
    wait_all_requests();
    foreach (sealed[i]) expect_hit(sealed[i], "each of the nine was filled");

    step("capacity: 34 requests merge into one miss entry");
    seal_in_dram(index_of(57, 40), random_key());
    u_dram.hold_r = 1'b1;
    accepted = outstanding;
    serials.delete();
    for (int i = 0; i < 34; i++) begin
      xts_issue(index_of(57, 40), serial);
      serials.push_back(serial);
    end
    for (int i = 0; i < 4; i++) xts_issue(hits[i], serial);
    wait_cycles(200);
    show_accepts(request_serial - 37, request_serial);
    check(outstanding - accepted >= 33 && xts_queue.size() > 0 && !xts_req_ready,
          $sformatf("32 waiters take the slots, the 33rd replays and holds xts_req_ready low (%0d of 38 accepted)",
                    outstanding - accepted));
    u_dram.hold_r = 1'b0;
    wait_all_requests();
    begin
      int good;
      good = 0;
      foreach (serials[i]) if (requests[serials[i]].status == STATUS_OK) good++;
      check(good == 34, $sformatf("all 34 requests answered OK with the key (%0d)", good));
    end

    step("capacity: misses to a set with every unpinned way reserved");
    sealed.delete();
    for (int i = 0; i < 3; i++) begin
      seal_in_dram(index_of(58, 20 + i), random_key());
      sealed.push_back(index_of(58, 20 + i));
    end
    install_set(58, 1, 2, 1'b1, indices);
    install_set(58, 3, 2, 1'b0, hits);
    u_dram.hold_r = 1'b1;
    accepted = outstanding;
    foreach (sealed[i]) xts_issue(sealed[i], serial);
    for (int i = 0; i < 4; i++) xts_issue(indices[i % 2], serial);
    wait_cycles(300);
    show_accepts(request_serial - 6, request_serial);
    check(outstanding - accepted >= 3 && xts_queue.size() > 0 && !xts_req_ready,
          $sformatf("the third miss replays while both unpinned ways are reserved (%0d of 7 accepted)",
                    outstanding - accepted));
    u_dram.hold_r = 1'b0;
    wait_all_requests();
    expect_hit(indices[0], "pinned way");
    expect_hit(indices[1], "pinned way");
    foreach (hits[i]) request(hits[i], serial);
    foreach (sealed[i]) request(sealed[i], serial);

  endtask

  // Fills among hits and a held response port
  task automatic stress_streams();
    int indices [$];
    int sealed [$];
    int hits [$];
    int serials [$];
    int serial;
    int accepted;
    int victim;
    logic [2:0] status;
    step("stress: stream of fills among hits");
    hits.delete();
    sealed.delete();
    for (int set = 40; set < 48; set++) begin
      install_set(set, 1, 4, 1'b0, indices);
      foreach (indices[i]) hits.push_back(indices[i]);
    end
    for (int set = 48; set < 56; set++) begin
      seal_in_dram(index_of(set, 5), random_key());
      seal_in_dram(index_of(set, 6), random_key());
      sealed.push_back(index_of(set, 5));
      sealed.push_back(index_of(set, 6));
    end
    dram_random(70, 20, 20);
    for (int i = 0; i < 1500; i++) begin
      if ($urandom_range(99) < 15) begin
        xts_issue(sealed[$urandom_range(sealed.size() - 1)], serial);
      end else begin
        xts_issue(hits[$urandom_range(hits.size() - 1)], serial);
      end
    end
    wait_all_requests();
    foreach (sealed[i]) begin
      expect_hit(sealed[i], "filled during the stream");
    end

    step("stress: xts_rsp_ready low while hits and misses are in flight");
    hits.delete();
    for (int set = 40; set < 48; set++) begin
      for (int i = 1; i < 5; i++) hits.push_back(index_of(set, i));
    end
    sealed.delete();
    for (int set = 48; set < 56; set++) begin
      seal_in_dram(index_of(set, 7), random_key());
      sealed.push_back(index_of(set, 7));
    end
    dram_random(70, 20, 20);
    rsp_ready_pct = 30;
    for (int i = 0; i < 800; i++) begin
      if ($urandom_range(99) < 10) xts_issue(sealed[$urandom_range(sealed.size() - 1)], serial);
      else xts_issue(hits[$urandom_range(hits.size() - 1)], serial);
    end
    wait_all_requests();
    rsp_ready_pct = 100;
    rsp_ready_hold_low = 1'b1;
    accepted = outstanding + responses_seen;
    serials.delete();
    for (int i = 0; i < 40; i++) begin
      xts_issue(hits[$urandom_range(hits.size() - 1)], serial);
      serials.push_back(serial);
    end
    wait_cycles(200);
    check(outstanding + responses_seen - accepted <= 12 && !xts_req_ready,
          $sformatf("a held response stalls the pipeline (%0d hits accepted)", outstanding + responses_seen - accepted));
    rsp_ready_hold_low = 1'b0;
    wait_all_requests();
    begin
      bit ordered;
      ordered = 1'b1;
      for (int i = 1; i < serials.size(); i++) begin
        if (requests[serials[i]].rsp_cycle <= requests[serials[i - 1]].rsp_cycle) ordered = 1'b0;
      end
      check(ordered, "hits are answered in request order after the stall");
    end
    rsp_ready_hold_low = 1'b1;
    foreach (sealed[i]) begin
      xts_issue(sealed[i], serial);
      xts_issue(hits[i], serial);
    end
    wait_cycles(150);
    for (int i = 0; i < 10; i++) begin
      rsp_ready_hold_low = 1'b0;
      wait_cycles($urandom_range(3, 1));
      rsp_ready_hold_low = 1'b1;
      wait_cycles($urandom_range(40, 5));
    end
    rsp_ready_hold_low = 1'b0;
    wait_all_requests();
    check(fail_count == 0, "no response lost or changed while xts_rsp_ready was held low");
  endtask

  // DRAM error responses, failed entries and spill ordering
  task automatic prepare_old_entry(input int index, output logic [511:0] old_key, output logic [767:0] old_entry);
    old_key = random_key();
    seal_in_dram(index, old_key);
    old_entry = u_dram.peek_entry(index);
    expect_install(index, random_key(), 1'b0, "newer key, dirty");
  endtask

  task automatic restore_old_entry(input int index, input logic [511:0] old_key, input logic [767:0] old_entry);
    int job;
    job = u_dram.preload_entry(index, old_entry);
    job_key[job] = old_key;
    job_key_valid[job] = 1'b1;
  endtask

  task automatic test_errors();
    int indices [$];
    int serial;
    int again;
    int other;
    int cmd_serial;
    int victim;
    logic [2:0] status;
    logic [511:0] old_key [4];
    logic [767:0] old_entry [4];
    logic [511:0] key;

    step("dram_errors: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(80, 6, 10);

    for (int variant = 0; variant < 3; variant++) begin
      int set;
      int a;
      int c;
      logic [2:0] expected;
      set = 20 + variant;
      a = index_of(set, 30);
      c = index_of(set, 31);
      expected = (variant == 2) ? STATUS_AUTH_FAIL : STATUS_DRAM_ERROR;
      step($sformatf("dram_errors: reload %s before the victim's write response %s",
                     (variant == 2) ? "tag failure" : "read error", (variant == 1) ? "SLVERR" : "OKAY"));
      seal_in_dram(a, random_key());
      seal_in_dram(c, random_key());
      install_set(set, 1, 4, 1'b0, indices);
      u_dram.hold_b = 1'b1;
      if (variant == 1) begin
        u_dram.next_write_resp = RESP_SLVERR;
        u_dram.next_write_sealed_only = 1'b1;
      end
      if (variant == 2) begin
        u_dram.flip_entry_bit(a, 200);
        set_value(a, '0, 1'b0, cycle);
      end else begin
        u_dram.read_error_entry[a] = RESP_SLVERR;
      end
      xts_issue(a, serial);
      xts_wait(serial, 3000);
      wait_write_held(-1);
      check(requests[serial].done && requests[serial].status == expected && u_dram.b_q.size() > 0,
            $sformatf("the reload's waiter gets %s before the victim's write response",
                      status_name(requests[serial].status)));
      victim = u_dram.job_index[u_dram.b_q[0].job];
      check(victim inside {indices}, $sformatf("victim 0x%04h is one of the dirty keys", victim));
      request(a, again);
      check(requests[again].status == expected && latency(again) <= HIT_LATENCY_LIMIT,
            $sformatf("a request meeting the failed entry gets %s at once (%s, latency %0d)", status_name(expected),
                      status_name(requests[again].status), latency(again)));
      xts_issue(c, other);
      wait_cycles(100);
      u_dram.hold_b = 1'b0;
      xts_wait(other);
      check(requests[other].status == STATUS_OK, "a miss to the same set meanwhile completes with OK");
      wait_until_idle();
      request(victim, serial);
      void'(current_value(victim, key));
      check(requests[serial].status == STATUS_OK && requests[serial].key == key &&
            (variant != 1 || latency(serial) <= HIT_LATENCY_LIMIT),
            $sformatf("victim 0x%04h keeps its key (%s, latency %0d)", victim, status_name(requests[serial].status),
                      latency(serial)));
      if (variant != 2) begin
        request_expect(a, STATUS_OK, "the freed entry reloads on the next miss", serial);
      end
      foreach (indices[i]) request(indices[i], serial);
    end

    step("dram_errors: spill error with a reload of the same index waiting (EVICT)");
    prepare_old_entry(index_of(24, 1), old_key[0], old_entry[0]);
    restore_old_entry(index_of(24, 1), old_key[0], old_entry[0]);
    u_dram.hold_b = 1'b1;
    u_dram.next_write_resp = RESP_SLVERR;
    u_dram.next_write_sealed_only = 1'b1;
    cmd_issue(OP_EVICT, index_of(24, 1), '0, 1'b0, cmd_serial);
    wait_write_held(index_of(24, 1));
    xts_issue(index_of(24, 1), serial);
    wait_cycles(100);
    u_dram.hold_b = 1'b0;
    cmd_wait(cmd_serial);
    xts_wait(serial);
    void'(current_value(index_of(24, 1), key));
    check(commands[cmd_serial].status == STATUS_DRAM_ERROR, "EVICT with a failed spill answers DRAM_ERROR");
    check(requests[serial].status == STATUS_OK && requests[serial].key == key && key != old_key[0],
          "the waiting request gets the restored key, not the older DRAM copy");
    expect_hit(index_of(24, 1), "the key stays cached and dirty");
    expect_command(OP_EVICT, index_of(24, 1), STATUS_OK, "EVICT retried");
    expect_miss_ok(index_of(24, 1), "the spilled key reloads");

    step("dram_errors: spill error with a reload of the victim's index waiting");
    seal_in_dram(index_of(25, 30), random_key());
    for (int i = 0; i < 4; i++) begin
      prepare_old_entry(index_of(25, i + 1), old_key[i], old_entry[i]);
    end
    for (int i = 0; i < 4; i++) begin
      restore_old_entry(index_of(25, i + 1), old_key[i], old_entry[i]);
    end
    u_dram.hold_b = 1'b1;
    u_dram.next_write_resp = RESP_SLVERR;
    u_dram.next_write_sealed_only = 1'b1;
    xts_issue(index_of(25, 30), other);
    wait_write_held(-1);
    victim = last_spill_index();
    xts_issue(victim, serial);
    wait_cycles(100);
    u_dram.hold_b = 1'b0;
    xts_wait(other);
    xts_wait(serial);
    void'(current_value(victim, key));
    check(requests[other].status == STATUS_DRAM_ERROR, "the miss that wanted the slot gets DRAM_ERROR");
    check(requests[serial].status == STATUS_OK && requests[serial].key == key,
          $sformatf("the waiting request for victim 0x%04h gets its restored key (%s)", victim,
                    status_name(requests[serial].status)));
    request_expect(index_of(25, 30), STATUS_OK, "the failed miss succeeds on retry", serial);
    for (int i = 0; i < 4; i++) request(index_of(25, i + 1), serial);

    // The other three ways of set 25 are dirty, so the request above replays until the
    // failed entry is freed and then hits. Here a clean way is free for the victim's own
    // reload, which therefore takes a miss entry behind the spill and is cancelled.
    step("dram_errors: spill error cancels a reload of the victim's index that took a miss entry");
    begin
      int miss_index;
      int victim_index;
      int clean_index;
      int pinned [$];
      int reads;
      logic [511:0] victim_old_key;
      logic [767:0] victim_old_entry;
      miss_index = index_of(32, 30);
      victim_index = index_of(32, 1);
      clean_index = index_of(32, 4);
      seal_in_dram(miss_index, random_key());
      seal_in_dram(clean_index, random_key());
      prepare_old_entry(victim_index, victim_old_key, victim_old_entry);
      install_set(32, 2, 2, 1'b1, pinned);
      expect_miss_ok(clean_index, "clean key for the fourth way");
      expect_command(OP_PIN, clean_index, STATUS_OK, "pin the clean key");
      restore_old_entry(victim_index, victim_old_key, victim_old_entry);

      // Fail the spill of the only unpinned way and hold its response
      u_dram.hold_b = 1'b1;
      u_dram.next_write_resp = RESP_SLVERR;
      u_dram.next_write_sealed_only = 1'b1;
      xts_issue(miss_index, other);
      wait_write_held(victim_index);
      expect_command(OP_UNPIN, clean_index, STATUS_OK, "unpin the clean key while the spill is held");
      reads = reads_of(victim_index);
      xts_issue(victim_index, serial);
      wait_cycles(100);
      check(!requests[serial].done, "the request for the victim waits for the spill's write response");
      u_dram.hold_b = 1'b0;
      xts_wait(other);
      xts_wait(serial);
      wait_cycles(100);
      void'(current_value(victim_index, key));
      check(requests[other].status == STATUS_DRAM_ERROR,
            $sformatf("the miss that wanted the slot gets DRAM_ERROR (%s)", status_name(requests[other].status)));
      check(requests[serial].status == STATUS_OK && requests[serial].key == key && key != victim_old_key,
            $sformatf("the waiting request for the victim gets the restored key (%s)",
                      status_name(requests[serial].status)));
      check(reads_of(victim_index) == reads,
            $sformatf("the cancelled reload never read the victim's entry (%0d reads)",
                      reads_of(victim_index) - reads));
      expect_hit(victim_index, "the restored victim stays cached");
      expect_key(clean_index, "the clean key whose way was given back");
      foreach (pinned[i]) expect_hit(pinned[i], "pinned way");
      request_expect(miss_index, STATUS_OK, "the failed miss succeeds on retry", serial);
      wait_until_idle();
    end

    // The same in set 33, with a miss of set 34 taking an entry between the spill's
    // entry and the cancelled reload, so that one more entry is freed after the
    // cancel and before the cancelled reload reaches the head. V takes way 0 of the
    // empty set 33 and the miss between takes way 1 of set 34 (way 0 holds a key),
    // so the cancelled reload is answered with V's key only from the way that the
    // cancel recorded.
    step("dram_errors: a cancelled reload answers from the restored victim's way after an entry of another set frees");
    begin
      int miss_index;
      int victim_index;
      int clean_index;
      int filler_index;
      int between_index;
      int between;
      int pinned [$];
      int reads;
      logic [511:0] victim_old_key;
      logic [767:0] victim_old_entry;
      logic [511:0] between_key;
      miss_index = index_of(33, 30);
      victim_index = index_of(33, 1);
      clean_index = index_of(33, 4);
      filler_index = index_of(34, 1);
      between_index = index_of(34, 2);
      seal_in_dram(miss_index, random_key());
      seal_in_dram(clean_index, random_key());
      seal_in_dram(filler_index, random_key());
      seal_in_dram(between_index, random_key());
      prepare_old_entry(victim_index, victim_old_key, victim_old_entry);
      install_set(33, 2, 2, 1'b1, pinned);
      expect_miss_ok(clean_index, "clean key for the fourth way");
      expect_command(OP_PIN, clean_index, STATUS_OK, "pin the clean key");
      expect_miss_ok(filler_index, "a key in way 0 of set 34");
      restore_old_entry(victim_index, victim_old_key, victim_old_entry);

      // Fail the spill of V and hold its response; a miss of set 34, then the reload of V
      u_dram.hold_b = 1'b1;
      u_dram.next_write_resp = RESP_SLVERR;
      u_dram.next_write_sealed_only = 1'b1;
      xts_issue(miss_index, other);
      wait_write_held(victim_index);
      expect_command(OP_UNPIN, clean_index, STATUS_OK, "unpin the clean key while the spill is held");
      xts_issue(between_index, between);
      reads = reads_of(victim_index);
      xts_issue(victim_index, serial);
      wait_cycles(100);
      check(!requests[between].done && !requests[serial].done,
            "the miss of set 34 and the request for the victim wait for the spill's write response");
      u_dram.hold_b = 1'b0;
      xts_wait(other);
      xts_wait(between);
      xts_wait(serial);
      wait_cycles(100);
      void'(current_value(victim_index, key));
      void'(current_value(between_index, between_key));
      check(requests[other].status == STATUS_DRAM_ERROR,
            $sformatf("the miss that wanted the slot gets DRAM_ERROR (%s)", status_name(requests[other].status)));
      check(requests[between].status == STATUS_OK && requests[between].key == between_key,
            $sformatf("the miss of set 34 between them gets its key (%s)", status_name(requests[between].status)));
      check(requests[between].rsp_cycle < requests[serial].rsp_cycle,
            $sformatf("the miss of set 34 is answered before the cancelled reload (cycles %0d and %0d)",
                      requests[between].rsp_cycle, requests[serial].rsp_cycle));
      check(requests[serial].status == STATUS_OK && requests[serial].key == key && key != victim_old_key,
            $sformatf("the request for the victim gets the restored key after the entry between is freed (%s, %s)",
                      status_name(requests[serial].status), (requests[serial].key == key) ? "V's key" : "another key"));
      check(reads_of(victim_index) == reads,
            $sformatf("the cancelled reload never read the victim's entry (%0d reads)",
                      reads_of(victim_index) - reads));
      expect_hit(victim_index, "the restored victim stays cached");
      expect_key(clean_index, "the clean key whose way was given back");
      foreach (pinned[i]) expect_hit(pinned[i], "pinned way");
      expect_hit(between_index, "the miss of set 34 stays cached");
      request_expect(miss_index, STATUS_OK, "the failed miss succeeds on retry", serial);
      wait_until_idle();
    end

    step("dram_errors: reload read errors");
    seal_in_dram(index_of(26, 1), random_key());
    u_dram.read_error_entry[index_of(26, 1)] = RESP_DECERR;
    request_expect(index_of(26, 1), STATUS_DRAM_ERROR, "DECERR on the reload", serial);
    u_dram.next_read_resp = RESP_SLVERR;
    u_dram.next_read_beat = 3;
    request_expect(index_of(26, 1), STATUS_DRAM_ERROR, "SLVERR on beat 3 only", serial);
    u_dram.next_read_beat = 0;
    request_expect(index_of(26, 1), STATUS_OK, "retry after the errors", serial);
    reg_expect(REG_ERRORS, 32'h1, 32'h1, "ERRORS.DRAM_READ");

    step("dram_errors: a split entry with an error on its second burst");
    seal_in_dram(42, random_key());
    u_dram.second_burst_read_resp = RESP_SLVERR;
    request_expect(42, STATUS_DRAM_ERROR, "read error on the second burst of entry 42", serial);
    request_expect(42, STATUS_OK, "entry 42 reloads on retry", serial);
    expect_install(42, random_key(), 1'b0, "dirty key at index 42");
    u_dram.second_burst_write_resp = RESP_DECERR;
    expect_command(OP_EVICT, 42, STATUS_DRAM_ERROR, "write error on the second burst of entry 42");
    expect_hit(42, "entry 42 stays cached");
    expect_command(OP_EVICT, 42, STATUS_OK, "EVICT of 42 retried");
    expect_miss_ok(42, "entry 42 reloads");

    step("dram_errors: spill write errors on EVICT");
    expect_install(index_of(27, 1), random_key(), 1'b0, "dirty key");
    u_dram.next_write_resp = RESP_DECERR;
    u_dram.next_write_sealed_only = 1'b1;
    expect_command(OP_EVICT, index_of(27, 1), STATUS_DRAM_ERROR, "DECERR on the spill");
    expect_hit(index_of(27, 1), "key stays cached after the failed spill");
    reg_expect(REG_ERRORS, 32'h2, 32'h2, "ERRORS.DRAM_WRITE");

    step("dram_errors: retire write error on INSTALL");
    key = random_key();
    seal_in_dram(index_of(28, 1), key);
    u_dram.next_write_resp = RESP_SLVERR;
    u_dram.next_write_sealed_only = 1'b0;
    install(index_of(28, 1), random_key(), 1'b0, status);
    check(status == STATUS_DRAM_ERROR, $sformatf("INSTALL with a failed retire write: DRAM_ERROR (%s)",
                                                 status_name(status)));
    request(index_of(28, 1), serial);
    check(requests[serial].status != STATUS_OK || requests[serial].key == key,
          "after the failed INSTALL the index never returns the refused key");
    expect_install(index_of(28, 1), key ^ {512{1'b1}}, 1'b0, "repeated INSTALL");
    expect_hit(index_of(28, 1), "repeated INSTALL");

    step("dram_errors: INSTALL whose victim spill fails");
    install_set(29, 1, 4, 1'b0, indices);
    u_dram.next_write_resp = RESP_SLVERR;
    u_dram.next_write_sealed_only = 1'b1;
    install(index_of(29, 9), random_key(), 1'b0, status);
    victim = last_spill_index();
    check(status == STATUS_DRAM_ERROR, "INSTALL answers DRAM_ERROR when its victim spill fails");
    expect_hit(victim, "the victim is restored");
    request_expect(index_of(29, 9), STATUS_AUTH_FAIL, "the refused INSTALL changed no key", serial);
    wait_until_idle();
  endtask

  // Tag parity through the fault package
  task automatic flip_tag(input int set, input int bit_number);
    @(posedge clk);
    kse_sram_fault_pkg::tag_flip_set = set;
    kse_sram_fault_pkg::tag_flip_bit = bit_number;
    kse_sram_fault_pkg::tag_flip_request = 1'b1;
    wait_cycles(2);
  endtask

  task automatic test_parity();
    int indices [$];
    int serial;
    int bits [6];
    logic [2:0] status;

    step("parity: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(90, 4, 0);
    bits = '{0, 15, 16, 18, 19, 20};

    for (int trial = 0; trial < 9; trial++) begin
      int set;
      int bit_number;
      int lost;
      int lost_index;
      int first_op;
      logic [31:0] errors;
      set = 30 + trial;
      bit_number = (trial < 6) ? bits[trial] : $urandom_range(20);
      first_op = trial % 3;
      step($sformatf("parity: set %0d bit %0d, first op %s", set, bit_number,
                     (first_op == 0) ? "request" : (first_op == 1) ? "PIN" : "request for another index"));
      seal_in_dram(index_of(set, 30), random_key());
      install_set(set, 1, 4, 1'b0, indices);
      clear_errors();
      flip_tag(set, bit_number);
      lost = 0;
      lost_index = -1;
      if (first_op == 1) begin
        command(OP_PIN, indices[0], status);
        check(status inside {STATUS_OK, STATUS_PARITY}, $sformatf("PIN after the flip: OK or PARITY (%s)",
                                                                 status_name(status)));
        if (status == STATUS_PARITY) begin
          lost++;
          lost_index = indices[0];
          set_value(indices[0], '0, 1'b0, cycle);
        end
      end else if (first_op == 2) begin
        request(index_of(set, 30), serial);
        check(requests[serial].status inside {STATUS_OK, STATUS_PARITY},
              $sformatf("request for an uncached index after the flip: OK or PARITY (%s)",
                        status_name(requests[serial].status)));
      end
      for (int i = 0; i < 4; i++) begin
        request(indices[i], serial);
        if (requests[serial].status != STATUS_OK) begin
          if (i == 0 && first_op == 0) begin
            check(requests[serial].status == STATUS_PARITY, "the first request into the bad way gets PARITY");
          end else if (indices[i] != lost_index) begin
            check(requests[serial].status == STATUS_AUTH_FAIL,
                  $sformatf("a key lost by parity reloads its retired entry: AUTH_FAIL (%s)",
                            status_name(requests[serial].status)));
          end
          if (indices[i] != lost_index) begin
            lost++;
            lost_index = indices[i];
          end
          set_value(indices[i], '0, 1'b0, cycle);
        end
      end
      check(lost == 1, $sformatf("exactly one of the four keys was lost with the bad way (%0d)", lost));
      wait_until_idle();
      read_errors(errors);
      check(errors[3], "ERRORS.PARITY set");
      reg_expect(REG_PARITY_SET, set, 32'h3F, "PARITY_SET records the set");
      if (lost_index >= 0) begin
        expect_install(lost_index, random_key(), 1'b0, "reinstall the lost key");
      end
      // Accept a reload here too. The reinstall can take a way of the set, and which way
      // takes the flip depends on the simulator's order of the four tag models.
      foreach (indices[i]) expect_key(indices[i], "set usable after the parity error");
    end

    step("parity: a single valid way and a flip anywhere in the set");
    expect_install(index_of(50, 1), random_key(), 1'b0, "lone key");
    flip_tag(50, 5);
    request(index_of(50, 1), serial);
    check(requests[serial].status inside {STATUS_OK, STATUS_PARITY},
          $sformatf("lone key: OK or PARITY (%s)", status_name(requests[serial].status)));
    if (requests[serial].status == STATUS_PARITY) begin
      set_value(index_of(50, 1), '0, 1'b0, cycle);
      request_expect(index_of(50, 1), STATUS_AUTH_FAIL, "lost lone key", serial);
    end else begin
      expect_hit(index_of(50, 1), "lone key in a good way");
    end

    step("parity: INSTALL after a flip goes on normally");
    install_set(51, 1, 4, 1'b0, indices);
    flip_tag(51, 17);
    expect_install(indices[0], random_key(), 1'b0, "INSTALL into the set with a bad way");
    expect_hit(indices[0], "installed key");
    for (int i = 1; i < 4; i++) begin
      request(indices[i], serial);
      if (requests[serial].status != STATUS_OK) begin
        check(requests[serial].status == STATUS_AUTH_FAIL, "lost key reloads its retired entry");
      end
    end
  endtask

  // Scan shift leaves the secret registers alone
  // Both resets fall one edge ahead of scan_en and stay low for length clk
  // cycles after it, because every flop but the secret ones holds shifted
  // data until the first functional edge in reset.
  task automatic scan_shift(input int cycles, input bit hold_reset, input int length);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    if (hold_reset) rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      scan_in = 16'($urandom());
    end

    // Assert both resets while the chains still shift
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    ikey_valid = 1'b0;
    drop_in_flight();
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    scan_in = '0;

    // Release both resets after length functional edges
    repeat (length) @(posedge clk);
    values_from_dram(cycle);
    key_taken();
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    reset_release_time = $realtime;
    present_key();
  endtask

  task automatic test_scan();
    int sealed [$];
    int serial;
    logic [255:0] first_key;

    step("scan_secret: power up and spill three keys with nonces 0 to 2");
    first_key = random_ikey();
    power_up(first_key, DEFAULT_BASE);
    dram_random(90, 4, 0);
    for (int i = 0; i < 3; i++) begin
      seal_in_dram(index_of(i, 3), random_key());
      sealed.push_back(index_of(i, 3));
    end
    check(nonce_next == 3 && fail_count == 0, "spills used nonces 0, 1 and 2");

    step("scan_secret: shift for 300 cycles, then both resets at their minimum length with the same key");
    scan_shift(300, 1'b0, 4);
    enable_engine();
    seal_in_dram(index_of(3, 3), random_key());
    sealed.push_back(index_of(3, 3));
    check(u_dram.job_nonce[u_dram.job_count] == 64'd3, $sformatf("the next spill uses nonce 3, not 0 (%0d)",
                                                                 u_dram.job_nonce[u_dram.job_count]));
    foreach (sealed[i]) expect_miss_ok(sealed[i], "entry sealed before the shift");

    step("scan_secret: shift with rst_n held low, then both resets, one-cycle key pulse");
    ikey_pulse = 1'b1;
    scan_shift(199, 1'b1, 6);
    enable_engine();
    seal_in_dram(index_of(4, 3), random_key());
    sealed.push_back(index_of(4, 3));
    check(u_dram.job_nonce[u_dram.job_count] == 64'd4, "nonce continues at 4 after the second shift");
    foreach (sealed[i]) expect_miss_ok(sealed[i], "entry sealed before the shifts");

    step("scan_secret: a key presented later is ignored until the next reset");
    @(posedge clk);
    #(DRIVE_DELAY);
    ikey_key = random_ikey();
    ikey_valid = 1'b1;
    wait_cycles(30);
    #(DRIVE_DELAY);
    ikey_valid = 1'b0;
    seal_in_dram(index_of(5, 3), random_key());
    sealed.push_back(index_of(5, 3));
    check(u_dram.job_nonce[u_dram.job_count] == 64'd5, "nonce 5 under the held key");
    foreach (sealed[i]) request_expect(sealed[i], STATUS_OK, "entries still open under the held key", serial);

    step("scan_secret: a new internal key restarts the nonce at 0");
    ikey_pulse = 1'b0;
    internal_key = random_ikey();
    core_reset(4);
    enable_engine();
    foreach (sealed[i]) begin
      set_value(sealed[i], '0, 1'b0, cycle);
      request_expect(sealed[i], STATUS_AUTH_FAIL, "entry sealed under the old key", serial);
    end
    seal_in_dram(index_of(6, 3), random_key());
    check(u_dram.job_nonce[u_dram.job_count] == 64'd0, "first spill under the new key uses nonce 0");
    expect_miss_ok(index_of(6, 3), "entry sealed under the new key");
  endtask

  // Scan lock and power-on reset
  localparam int CHAIN_SHIFT_CYCLES = 512;

  // Shift with random chain inputs and count the cycles with any scan_out high
  task automatic shift_chains(input int cycles, output int high_cycles);
    high_cycles = 0;
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = 16'($urandom());
      @(posedge clk);
      if (scan_out != '0) high_cycles++;
      #(DRIVE_DELAY);
    end
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // Shift with the lock clear, as a tester does. Both resets fall one edge
  // ahead of scan_en, because on a netlist every flop holds shifted data until
  // the first functional edge in reset; the reset clears neither lock flop.
  task automatic shift_unlocked(input int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    repeat (cycles - 1) begin
      scan_in = 16'($urandom());
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    ikey_valid = 1'b0;
    drop_in_flight();
    scan_in = 16'($urandom());
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    scan_in = '0;
    repeat (4) @(posedge clk);
    values_from_dram(cycle);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // Wait for STATUS.INIT_DONE
  task automatic wait_init_done(input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_get(REG_STATUS, status);
      reads++;
    end while (!status[1] && reads < 100);
    check(status[1], $sformatf("%s: STATUS.INIT_DONE set after the clear walk", what));
  endtask

  // Present the internal key held and show that it is refused
  task automatic expect_key_refused(input string what);
    logic [31:0] status;
    if (!scan_used_model) begin
      fail($sformatf("%s: the testbench's model has no scan-used flag set here", what));
    end
    ikey_key = internal_key;
    ikey_valid = 1'b1;
    wait_init_done(what);
    wait_cycles(100);
    reg_get(REG_STATUS, status);
    check(status[1:0] == 2'b10, $sformatf("%s: the internal key is refused, STATUS 0x%08h (KEY_READY 0)", what, status));
  endtask

  // Take the internal key, now held, and enable the engine
  task automatic take_key_and_enable();
    @(posedge clk);
    #(DRIVE_DELAY);
    key_taken();
    ikey_pulse = 1'b0;
    present_key();
    enable_engine();
  endtask

  // Drive one of the three inputs that set the lock for a single cycle
  task automatic pulse_lock_input(input int kind, input bit level);
    case (kind)
      0: begin
        ikey_key = ~internal_key;
        ikey_valid = level;
      end
      1: begin
        cmd_op = OP_INSTALL;
        cmd_index = 16'h1234;
        cmd_data = {4{32'($urandom())}};
        cmd_last = 1'b0;
        cmd_valid = level;
      end
      default: stray_rvalid = level;
    endcase
  endtask

  // S1: a lock input at one walk cycle, or in the read cycle after it, keeps
  // the lock set, so a full shift changes nothing
  task automatic lock_from_walk(input int kind, input int walk_at);
    string name;
    string when;
    bit taken;
    int high_cycles;
    int index_a;
    int index_b;
    logic [31:0] status;
    logic [63:0] nonce;
    case (kind)
      0: name = "ikey_valid";
      1: name = "cmd_valid";
      default: name = "dram_rvalid";
    endcase
    when = (walk_at < POR_WALK_CYCLES) ? $sformatf("walk cycle %0d", walk_at)
                                       : $sformatf("the read cycle (cycle %0d)", walk_at);
    step($sformatf("scan_secret: %s high in %s only, then a full shift", name, when));
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 0);

    // Raise the input in cycle walk_at, sampled at the edge that ends it, and
    // wait past the edge where the lock would clear
    repeat (walk_at) @(posedge clk);
    if (walk_at > 0) #(DRIVE_DELAY);
    pulse_lock_input(kind, 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
    pulse_lock_input(kind, 1'b0);
    repeat (POR_LOCK_CYCLES - walk_at - 1) @(posedge clk);

    // A read beat with no read outstanding breaks the AXI rules, so a core
    // reset clears whatever the manager took from it. It leaves the lock alone.
    if (kind == 2) begin
      core_reset(4, 1'b0);
    end
    if (!lock_model) begin
      fail("the testbench's lock model is clear after the walk");
    end
    wait_cycles(SCAN_QUIET_CYCLES + 4);
    shift_chains(CHAIN_SHIFT_CYCLES, high_cycles);
    check(high_cycles == 0, $sformatf("every scan_out low through the shift (%0d cycles high)", high_cycles));

    // INIT_DONE is set in the read cycle, so the engine takes a key pulsed
    // there, at the edge that also keeps the lock set
    taken = kind == 0 && walk_at >= POR_WALK_CYCLES;
    reg_get(REG_STATUS, status);
    if (taken) begin
      check(status[0] == 1'b1, $sformatf("the internal key pulsed in %s is taken, STATUS 0x%08h", when, status));
      internal_key = ikey_key;
    end else begin
      check(status[0] == 1'b0, $sformatf("no internal key taken in %s, STATUS 0x%08h", when, status));
    end

    // The shift set no scan-used flag, so the key is taken and served as usual
    take_key_and_enable();
    reg_expect(REG_STATUS, 32'h3, 32'h3, "KEY_READY rises after the shift, so the scan-used flag is clear");
    index_a = index_of(walk_at / 8, 20 + kind);
    index_b = index_of(walk_at / 8 + 1, 20 + kind);
    seal_in_dram(index_a, random_key());
    check(u_dram.job_nonce[u_dram.job_count] == 64'd0, "first spill after the power-on reset uses nonce 0");
    expect_install(index_b, random_key(), 1'b0, "dirty key held through a second shift");
    shift_chains(CHAIN_SHIFT_CYCLES, high_cycles);
    check(high_cycles == 0, $sformatf("every scan_out low through the shift with a key held (%0d cycles high)",
                                      high_cycles));
    expect_hit(index_b, "key held through the shift");
    expect_miss_ok(index_a, "entry sealed before the shift");
    nonce = nonce_next;
    expect_command(OP_EVICT, index_b, STATUS_OK, "spill after the shift");
    check(u_dram.job_nonce[u_dram.job_count] == nonce, $sformatf("the spill after the shift uses nonce %0d", nonce));
  endtask

  // S1 control and S5: with the lock clear a shift sets the scan-used flag
  task automatic test_scan_used(input bit full);
    int cmd_serial;
    int serial;
    int ready_cycles;
    int dram_cycles;
    int writes;
    if (full) begin
      step("scan_secret: no lock input in the walk, then a full shift and the key");
    end else begin
      step("scan_secret: no lock input in the walk, then a full shift");
    end
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 0);
    repeat (POR_LOCK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
    if (lock_model) begin
      fail("the testbench's lock model is set after a walk with no lock input");
    end
    shift_unlocked(CHAIN_SHIFT_CYCLES);
    if (!full) begin
      expect_key_refused("after a shift with the lock clear");
      return;
    end

    step("scan_secret: after the shift the key is refused, no port is ready and nothing is sealed");
    u_dram.table_base = table_base;
    reg_set(REG_TABLE_BASE_LO, table_base[31:0]);
    reg_set(REG_TABLE_BASE_HI, {24'h0, table_base[39:32]});
    reg_set(REG_CTRL, 32'h1);
    writes = u_dram.aw_count;
    cmd_issue(OP_INSTALL, index_of(13, 3), random_key(), 1'b0, cmd_serial);
    xts_issue(index_of(13, 3), serial);
    expect_key_refused("scanned device");
    ready_cycles = 0;
    dram_cycles = 0;
    repeat (200) begin
      @(posedge clk);
      if (xts_req_ready || cmd_ready) ready_cycles++;
      if (dram_awvalid || dram_arvalid) dram_cycles++;
    end
    check(ready_cycles == 0 && requests[serial].req_cycle == FOREVER && commands[cmd_serial].beat0_cycle == FOREVER,
          $sformatf("xts_req_ready and cmd_ready stay low with CTRL.ENABLE set (%0d cycles high)", ready_cycles));
    check(dram_cycles == 0 && u_dram.aw_count == writes,
          $sformatf("no DRAM transfer starts (%0d cycles with a valid)", dram_cycles));
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL.ENABLE reads 1");

    step("scan_secret: rst_por_n restores service");
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 1);
    enable_engine();
    seal_in_dram(index_of(14, 3), random_key());
    check(u_dram.job_nonce[u_dram.job_count] == 64'd0, "first spill after the power-on reset uses nonce 0");
    expect_miss_ok(index_of(14, 3), "reload after the power-on reset");
    expect_install(index_of(15, 3), random_key(), 1'b0, "INSTALL after the power-on reset");
    expect_hit(index_of(15, 3), "hit after the power-on reset");
  endtask

  // The lock clears at the edge that ends the read cycle, and not before
  task automatic test_lock_edge();
    step($sformatf("scan_secret: scan_en in the read cycle (cycle %0d) leaves the scan-used flag clear",
                   POR_LOCK_CYCLES - 1));
    // These pulses break the tester's quiet cycles around the walk's end on purpose.
    tester_rule_check = 1'b0;
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 0);
    repeat (POR_LOCK_CYCLES - 1) @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    wait_cycles(20);
    take_key_and_enable();
    reg_expect(REG_STATUS, 32'h3, 32'h3, "KEY_READY rises, so the lock was still set at the edge of the read cycle");
    seal_in_dram(index_of(16, 3), random_key());
    expect_miss_ok(index_of(16, 3), "reload after the walk");

    step($sformatf("scan_secret: scan_en in cycle %0d, the first with the lock clear, sets the scan-used flag",
                   POR_LOCK_CYCLES));
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 0);
    repeat (POR_LOCK_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    @(posedge clk);

    // Reset the engine and the front end from the next edge, as after a shift
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    drop_in_flight();
    repeat (4) @(posedge clk);
    values_from_dram(cycle);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    expect_key_refused("after scan_en in the first cycle with the lock clear");
    tester_rule_check = 1'b1;
  endtask

  // S4: with the lock set, scan_en stops neither the nonce counter nor the power-on reset
  task automatic test_scan_nonces();
    int high_cycles;
    int sealed [$];
    int serial;
    logic [63:0] first;

    step("scan_secret: two spills with scan_en high and the lock set");
    wait_until_idle();
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    for (int i = 0; i < 2; i++) begin
      seal_in_dram(index_of(8 + i, 3), random_key());
      sealed.push_back(index_of(8 + i, 3));
      if (i == 0) first = u_dram.job_nonce[u_dram.job_count];
    end
    check(u_dram.job_nonce[u_dram.job_count] == first + 1,
          $sformatf("the spills take consecutive nonces %0d and %0d", first, u_dram.job_nonce[u_dram.job_count]));

    step("scan_secret: rst_por_n with scan_en high, then the same internal key");
    por_reset(4, 1'b0, 1'b0, 1);
    enable_engine();
    foreach (sealed[i]) expect_miss_ok(sealed[i], "entry sealed before, opened under the same key");
    seal_in_dram(index_of(10, 3), random_key());
    check(u_dram.job_nonce[u_dram.job_count] == 64'd0,
          $sformatf("the same key after rst_por_n starts at nonce 0 (%0d)", u_dram.job_nonce[u_dram.job_count]));
    sealed.push_back(index_of(10, 3));

    step("scan_secret: rst_por_n with scan_en high, then a new internal key");
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 1);
    enable_engine();
    foreach (sealed[i]) request_expect(sealed[i], STATUS_AUTH_FAIL, "entry sealed under the old key", serial);
    seal_in_dram(index_of(11, 3), random_key());
    check(u_dram.job_nonce[u_dram.job_count] == 64'd0, "the first spill under the new key uses nonce 0");
    expect_miss_ok(index_of(11, 3), "entry sealed under the new key");
  endtask

  // A full shift under a held hit response, with the lock set
  task automatic test_scan_held_response();
    int index;
    int serial;
    int waited;
    int high_cycles;
    logic [511:0] key;
    logic [63:0] nonce;

    step("scan_secret: a full shift while a hit response waits for xts_rsp_ready");
    index = index_of(12, 3);
    key = random_key();
    expect_install(index, key, 1'b0, "key to serve");
    rsp_ready_hold_low = 1'b1;
    xts_issue(index, serial);
    waited = 0;
    while (!xts_rsp_valid && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    check(xts_rsp_valid, "the hit response waits at the port");
    shift_chains(CHAIN_SHIFT_CYCLES, high_cycles);
    check(high_cycles == 0, $sformatf("every scan_out low through the shift (%0d cycles high)", high_cycles));
    check(xts_rsp_valid && !requests[serial].done, "the response still waits after the shift");
    rsp_ready_hold_low = 1'b0;
    xts_wait(serial);
    check(requests[serial].done && requests[serial].status == STATUS_OK && requests[serial].key == key,
          $sformatf("after scan_en falls the response carries the key (%s)", status_name(requests[serial].status)));

    step("scan_secret: the state shifted in under the lock has no effect");
    reg_expect(REG_STATUS, 32'h3, 32'h7, "STATUS after the shift");
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after the shift");
    reg_expect(REG_TABLE_BASE_LO, table_base[31:0] & 32'hFFFF_FFF0, 32'hFFFF_FFFF, "TABLE_BASE_LO after the shift");
    reg_expect(REG_TABLE_BASE_HI, {24'h0, table_base[39:32]}, 32'hFFFF_FFFF, "TABLE_BASE_HI after the shift");
    expect_hit(index, "key after the shift");
    nonce = nonce_next;
    expect_command(OP_EVICT, index, STATUS_OK, "spill after the shift");
    check(u_dram.job_nonce[u_dram.job_count] == nonce, $sformatf("the spill after the shift uses nonce %0d", nonce));
    expect_miss_ok(index, "reload after the shift");
  endtask

  // Response register through rst_por_n, then scan_en with the lock clear
  task automatic test_scan_response_buffer();
    int index;
    int loads;
    int stale_cycles;
    int chain_cycles;
    logic [3:0] shown;
    logic [511:0] key;

    step("scan_secret: a served key leaves xts_rsp_key in the cycle after rst_por_n rises");
    index = index_of(18, 3);
    key = random_key();
    expect_install(index, key, 1'b0, "key to serve");
    expect_hit(index, "hit before the power-on reset");
    check(xts_rsp_key == key, "xts_rsp_key shows the key served");
    kse_sram_fault_pkg::key_hold_read = 1'b1;
    por_reset(4, 1'b0, 1'b0, 0);
    @(negedge clk);
    check(xts_rsp_key == '0, $sformatf("xts_rsp_key reads zero in walk cycle %0d (%s)", walk_cycle,
                                       key_text(xts_rsp_key)));
    repeat (POR_LOCK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
    if (lock_model) begin
      fail("the testbench's lock model is set after a walk with no lock input");
    end
    check(xts_rsp_key == '0, "xts_rsp_key still reads zero after the walk");

    // Without chains (the RTL) the open clock gates load each register from
    // its data path. The response register takes the S5 register, which must
    // be clear, and then the key SRAM outputs that S5 takes in the meantime,
    // because the last access before the reset was a key read. The outputs
    // are set to a word of the testbench and keep it. A netlist shifts its
    // chains instead, and shows it at scan_out.
    step("scan_secret: scan_en with the lock clear clocks the data registers");
    loads = kse_tb_clear_pkg::shift_loads;
    kse_sram_fault_pkg::key_output_word = {4{32'hC35A_A53C}};
    kse_sram_fault_pkg::key_output_serial++;
    @(posedge clk);
    #(DRIVE_DELAY);
    stale_cycles = 0;
    shown = '0;
    chain_cycles = 0;
    fork
      shift_unlocked(8);
      repeat (10) begin
        @(negedge clk);
        for (int stripe = 0; stripe < 4; stripe++) begin
          if (xts_rsp_key[128*stripe +: 128] == kse_sram_fault_pkg::key_output_word) begin
            shown[stripe] = 1'b1;
          end else if (xts_rsp_key[128*stripe +: 128] != '0) begin
            stale_cycles++;
          end
        end
        if (scan_out != '0) chain_cycles++;
      end
    join
    kse_sram_fault_pkg::key_hold_read = 1'b0;
    if (chain_cycles == 0) begin
      check(stale_cycles == 0 && shown == 4'b1111,
            $sformatf("with no chains, xts_rsp_key reads zero and then the key SRAM outputs in stripes %b (%0d stripe cycles with other data)",
                      shown, stale_cycles));
    end
    if (clear_checkers_bound()) begin
      check(kse_tb_clear_pkg::shift_loads > loads,
            $sformatf("listed registers load under 8 cycles of scan_en (%0d loads)", kse_tb_clear_pkg::shift_loads - loads));
    end
    expect_key_refused("after scan_en with the lock clear");

    step("scan_secret: rst_por_n and a new internal key restore service after the response buffer test");
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 1);
    enable_engine();
    expect_install(index_of(19, 3), random_key(), 1'b0, "INSTALL after the power-on reset");
    expect_hit(index_of(19, 3), "hit after the power-on reset");
  endtask

  // Power-on clear of the key-holding registers
  localparam int CLEAR_CHECKERS = 11;
  localparam int RECORD_SHIFT_CYCLES = 600;
  localparam int CLEAR_RESET_AFTER_READ = 19;
  localparam logic [511:0] ONES_KEY = '1;

  logic [RECORD_SHIFT_CYCLES-1:0] scan_streams [16];
  bit                             key_words [logic [31:0]];

  // The checkers are bound into RTL modules, which a netlist does not contain
  function automatic bit clear_checkers_bound();
    if (kse_tb_clear_pkg::bound != 0 && kse_tb_clear_pkg::bound != CLEAR_CHECKERS) begin
      fail($sformatf("%0d power-on clear checkers bound, expected %0d on the RTL or none on a netlist",
                     kse_tb_clear_pkg::bound, CLEAR_CHECKERS));
    end
    return kse_tb_clear_pkg::bound != 0;
  endfunction

  function automatic void note_key(logic [511:0] key, int bits = 512);
    for (int i = 0; i < bits / 32; i++) begin
      key_words[key[32*i +: 32]] = 1'b1;
    end
  endfunction

  // Shift every chain with scan_in low and record each scan_out. Both resets
  // fall one edge ahead of scan_en, as in shift_unlocked.
  task automatic record_shift();
    @(posedge clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    scan_in = '0;
    for (int t = 0; t < RECORD_SHIFT_CYCLES; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < 16; chain++) begin
        scan_streams[chain][t] = scan_out[chain];
      end
      if (t == RECORD_SHIFT_CYCLES - 1) begin
        rst_n = 1'b0;
        rst_cfg_n = 1'b0;
        ikey_valid = 1'b0;
        drop_in_flight();
      end
      @(posedge clk);
      #(DRIVE_DELAY);
    end
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    values_from_dram(cycle);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  function automatic logic [31:0] reversed(logic [31:0] word);
    return {<<{word}};
  endfunction

  // Count the key words in the recorded streams. Each scan flop inverts, so
  // the sample taken t cycles into the shift shows its flop inverted when t
  // is even. That stored view is searched forward and backward, and so is the
  // raw stream in both polarities, except for a constant word, which the raw
  // stream shows wherever flops are clear or scan_in is held.
  function automatic int key_words_shifted_out(string what);
    int found;
    found = 0;
    for (int chain = 0; chain < 16; chain++) begin
      for (int start = 0; start + 32 <= RECORD_SHIFT_CYCLES; start++) begin
        logic [31:0] raw;
        logic [31:0] stored;
        raw = scan_streams[chain][start +: 32];
        stored = raw ^ (start[0] ? 32'hAAAA_AAAA : 32'h5555_5555);
        foreach (key_words[word]) begin
          bit hit;
          hit = stored == word || reversed(stored) == word;
          if (word != '0 && word != '1) begin
            hit = hit || raw == word || raw == ~word || reversed(raw) == word || reversed(raw) == ~word;
          end
          if (hit) begin
            found++;
            if (found <= 10) begin
              $display("  %s: scan_out[%0d] samples %0d to %0d carry key word %08h", what, chain, start, start + 31, word);
            end
          end
        end
      end
    end
    return found;
  endfunction

  // Check at the ports that the walk is over and the lock clear, then shift
  task automatic shift_after_walk(input string what);
    int found;
    repeat (POR_LOCK_CYCLES + SCAN_QUIET_CYCLES + 4) @(posedge clk);
    if (lock_model) begin
      fail("the testbench's lock model is set after a walk with no lock input");
    end
    record_shift();
    found = key_words_shifted_out(what);
    check(found == 0, $sformatf("%s: no word of the %0d key words at any scan_out in %0d shift cycles (%0d found)",
                                what, key_words.num(), RECORD_SHIFT_CYCLES, found));
  endtask

  // Give service back after a shift: rst_por_n and a new internal key
  task automatic restore_after_shift(input string what, input int set);
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 1);
    enable_engine();
    expect_install(index_of(set, 3), random_key(), 1'b0, $sformatf("%s: INSTALL after the power-on reset", what));
    expect_hit(index_of(set, 3), $sformatf("%s: hit after the power-on reset", what));
  endtask

  // S6 inverted: rst_por_n at its minimum length in mid-traffic. The keys are
  // all ones, because the chains hold no register's bits in order for 32
  // flops, and a word of ones shows wherever 32 flops hold key bits.
  task automatic test_por_clear_traffic();
    int hit_index;
    int miss_index;
    int install_index;
    int miss_serial;
    int cmd_serial;
    int serial;
    int waited;
    longint read_cycle;
    string names [$];
    string missing;

    step("scan_secret: power-on clear in mid-traffic, set up a cached key, a dirty set and a sealed entry");
    key_words.delete();
    dram_always_ready();
    u_dram.r_latency_min = 6;
    u_dram.r_latency_max = 6;
    hit_index = index_of(40, 5);
    miss_index = index_of(41, 50);
    install_index = index_of(42, 7);
    note_key(ONES_KEY);
    note_key(internal_key, 256);
    expect_install(hit_index, ONES_KEY, 1'b0, "key to hit");
    seal_in_dram(miss_index, ONES_KEY);
    for (int way = 0; way < 4; way++) begin
      expect_install(index_of(41, 51 + way), ONES_KEY, 1'b0, "dirty key of the victim's set");
    end
    wait_until_idle();

    step("scan_secret: a miss with a dirty victim, held hits, an INSTALL between beats, then rst_por_n");
    xts_issue(miss_index, miss_serial);
    waited = 0;
    while (u_dram.read_in_flight_index != miss_index && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    read_cycle = cycle;
    check(u_dram.read_in_flight_index == miss_index, $sformatf("the reload of 0x%04h started", miss_index));
    rsp_ready_hold_low = 1'b1;
    for (int i = 0; i < 4; i++) begin
      xts_issue(hit_index, serial);
    end
    cmd_issue(OP_INSTALL, install_index, ONES_KEY, 1'b0, cmd_serial, -1, 2, 100000);

    // Hold the R beats after three, with the fill buffer half loaded
    while (cycle < read_cycle + CLEAR_RESET_AFTER_READ) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (u_dram.r_sent >= 3) u_dram.hold_r = 1'b1;
    end
    check(xts_rsp_valid && xts_rsp_key == ONES_KEY && cmd_beat_sent == 2 && u_dram.read_in_flight_index == miss_index &&
          u_dram.write_in_flight_index < 0,
          $sformatf("at the reset a hit waits on xts_rsp_key (%b), the INSTALL is between beats 2 and 3 (%0d sent), the reload is in flight and the spill not yet written",
                    xts_rsp_valid, cmd_beat_sent));

    // Offer a different key in the last cycle, which the engine ignores but
    // the compare groups take
    @(posedge clk);
    #(DRIVE_DELAY);
    ikey_key = ~internal_key;
    note_key(ikey_key, 256);
    internal_key = random_ikey();
    por_reset(4, 1'b0, 1'b0, 0);
    rsp_ready_hold_low = 1'b0;
    u_dram.hold_r = 1'b0;
    @(negedge clk);
    check(xts_rsp_key == '0, $sformatf("xts_rsp_key reads zero in walk cycle %0d", walk_cycle));

    // On the RTL, show that every listed register held data when the reset came
    if (clear_checkers_bound()) begin
      names = '{"u_clear_s5_key", "u_clear_buffer_0", "u_clear_buffer_1", "u_clear_response",
                "u_clear_command_data", "u_clear_spill_buffer", "u_clear_fill_buffer", "u_clear_aes_state",
                "u_clear_ghash_operand", "u_clear_ghash_accumulator", "u_clear_key_compare"};
      missing = "";
      foreach (names[i]) begin
        bit held;
        bit busy;
        held = 1'b0;
        busy = 1'b0;
        foreach (kse_tb_clear_pkg::held_at_reset[path]) begin
          if (path.len() >= names[i].len() && path.substr(path.len() - names[i].len(), path.len() - 1) == names[i]) begin
            held = kse_tb_clear_pkg::held_at_reset[path];
            busy = kse_tb_clear_pkg::busy_at_reset[path];
          end
        end
        if (!held || (i inside {[7:9]} && !busy)) missing = {missing, " ", names[i]};
      end
      check(missing == "", $sformatf("each listed register held data at the reset, with the AES and GHASH units busy (not:%s)",
                                     missing));
    end

    step("scan_secret: after the walk and the tester's quiet cycles, a full shift shows no key word");
    shift_after_walk("power-on clear in mid-traffic");
    expect_key_refused("after the shift");
    restore_after_shift("power-on clear in mid-traffic", 43);
    dram_random(90, 4, 0);
  endtask

  // P2: key bits stand on cmd_data and ikey_key with the valids low
  task automatic test_por_clear_ports();
    logic [255:0] port_key;

    step("scan_secret: key bits on cmd_data and ikey_key with the valids low through rst_por_n and the walk");
    key_words.delete();
    port_key = random_ikey();
    note_key(ONES_KEY);
    note_key(port_key, 256);
    wait_until_idle();
    @(posedge clk);
    #(DRIVE_DELAY);
    cmd_op = OP_INSTALL;
    cmd_index = 16'(index_of(44, 3));
    cmd_last = 1'b0;
    cmd_data = ONES_KEY[127:0];
    ikey_key = port_key;
    internal_key = port_key;
    por_reset(4, 1'b0, 1'b0, 0);
    shift_after_walk("key bits on the ports");
    expect_key_refused("after the shift with key bits on the ports");
    ikey_valid = 1'b0;
    cmd_data = '0;
    restore_after_shift("key bits on the ports", 45);
  endtask

  task automatic test_scan_lock();
    int walk_points [4] = '{0, 128, POR_WALK_CYCLES - 1, POR_WALK_CYCLES};
    test_scan_nonces();
    test_scan_held_response();
    test_scan_response_buffer();
    for (int kind = 0; kind < 3; kind++) begin
      foreach (walk_points[i]) lock_from_walk(kind, walk_points[i]);
    end
    test_scan_used(1'b0);
    test_lock_edge();
    test_scan_used(1'b1);
    test_por_clear_traffic();
    test_por_clear_ports();
  endtask

  // Random traffic shared by the stress and reset runs
  int  pool [$];
  bit  traffic_stop;
  int  pool_sets [8] = '{0, 5, 17, 42, 43, 63, 21, 30};

  function automatic int set_pins(int set);
    int count;
    count = 0;
    foreach (pool[i]) begin
      if ((pool[i] & 63) == set && pin_state.exists(pool[i]) && pin_state[pool[i]] != 0) count++;
    end
    return count;
  endfunction

  task automatic build_pool();
    int serial;
    pool.delete();
    foreach (pool_sets[s]) begin
      for (int upper = 1; upper <= 9; upper++) begin
        pool.push_back(index_of(pool_sets[s], upper));
      end
    end
    foreach (pool[i]) begin
      if ((i % 9) != 8) begin
        cmd_issue(OP_INSTALL, pool[i], random_key(), 1'b0, serial);
      end
    end
    wait_all_commands();
  endtask

  task automatic traffic(input int cycles, input int request_pct);
    traffic_stop = 1'b0;
    fork
      begin
        int serial;
        for (int c = 0; c < cycles && !traffic_stop; c++) begin
          @(posedge clk);
          if ($urandom_range(99) < request_pct && tags_in_use < 200 && xts_queue.size() < 3) begin
            xts_issue(pool[$urandom_range(pool.size() - 1)], serial);
          end
        end
      end
      begin
        int serial;
        int index;
        int pick;
        for (int c = 0; c < cycles && !traffic_stop; ) begin
          int gap;
          gap = $urandom_range(80, 5);
          repeat (gap) @(posedge clk);
          c += gap;
          if (traffic_stop) break;
          index = pool[$urandom_range(pool.size() - 1)];
          pick = $urandom_range(99);
          if (pick < 35) begin
            cmd_issue(OP_INSTALL, index, random_key(), (set_pins(index & 63) < 2) && ($urandom_range(9) == 0), serial);
          end else if (pick < 50 && set_pins(index & 63) < 2) begin
            cmd_issue(OP_PIN, index, '0, 1'b0, serial);
          end else if (pick < 65) begin
            cmd_issue(OP_UNPIN, index, '0, 1'b0, serial);
          end else if (pick < 97) begin
            cmd_issue(OP_EVICT, index, '0, 1'b0, serial);
          end else begin
            cmd_issue(OP_EVICT, index, '0, 1'b0, serial, 2);
          end
          while (!commands[serial].done && !commands[serial].dropped && !traffic_stop) @(posedge clk);
        end
      end
    join
  endtask

  task automatic sweep_pool(input string what);
    int serial;
    strict_status = 1'b1;
    foreach (pool[i]) begin
      logic [511:0] key;
      int s;
      bit valid;
      valid = current_value(pool[i], key);
      request(pool[i], s);
      if (valid) begin
        if (requests[s].status != STATUS_OK || requests[s].key != key) begin
          fail($sformatf("%s: 0x%04h answered %s, expected its key", what, pool[i], status_name(requests[s].status)));
        end
      end else if (requests[s].status != STATUS_AUTH_FAIL) begin
        fail($sformatf("%s: 0x%04h answered %s, expected AUTH_FAIL", what, pool[i], status_name(requests[s].status)));
      end
    end
    check(1'b1, $sformatf("%s: every pool index answered as the scoreboard expects", what));
  endtask

  task automatic test_stress();
    logic [31:0] count;
    step($sformatf("stress: power up, seed %0d", seed));
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(90, 4, 0);
    strict_status = 1'b1;

    // Fail the second burst of the first split write and of the first split read
    u_dram.second_burst_write_resp = 2'b11;
    u_dram.second_burst_read_resp = 2'b11;
    build_pool();
    stress_streams();

    // Fail first and second bursts at random, split entries included
    step("stress: random hits, misses and commands with DRAM back-pressure and errors");
    dram_random(85, 12, 10);
    u_dram.read_error_pct = 2;
    u_dram.write_error_pct = 2;
    u_dram.split_read_error_pct = 8;
    u_dram.split_write_error_pct = 8;
    rsp_ready_pct = 90;
    cmd_rsp_ready_pct = 70;
    traffic(40000, 70);
    dram_random(50, 40, 30);
    rsp_ready_pct = 60;
    traffic(30000, 40);
    wait_until_idle();
    u_dram.read_error_pct = 0;
    u_dram.write_error_pct = 0;
    u_dram.split_read_error_pct = 0;
    u_dram.split_write_error_pct = 0;
    rsp_ready_pct = 100;
    cmd_rsp_ready_pct = 100;
    check(responses_seen > 1000, $sformatf("%0d responses checked against the scoreboard", responses_seen));
    check(u_dram.split_read_errors[0] > 0 && u_dram.split_read_errors[1] > 0 &&
          u_dram.split_write_errors[0] > 0 && u_dram.split_write_errors[1] > 0,
          $sformatf("split entries met errors on reads (%0d first, %0d second bursts) and writes (%0d first, %0d second)",
                    u_dram.split_read_errors[0], u_dram.split_read_errors[1],
                    u_dram.split_write_errors[0], u_dram.split_write_errors[1]));
    sweep_pool("stress: final sweep");
    reg_get(REG_SPILL_COUNT, count);
    check(count == u_dram.sealed_ok_count, $sformatf("SPILL_COUNT %0d equals the sealed writes answered OKAY (%0d)",
                                                     count, u_dram.sealed_ok_count));
  endtask

  // Resets: alone and together, at their minimum length, mid-transfer and mid-traffic
  // Kinds 0 to 2 are rst_n, rst_cfg_n and both; 3 to 6 are rst_por_n alone,
  // with rst_n, with rst_cfg_n and with both, each at its minimum length.
  localparam int RESET_KINDS = 7;

  function automatic string reset_name(int kind);
    case (kind)
      0: return "rst_n alone";
      1: return "rst_cfg_n alone";
      2: return "rst_n and rst_cfg_n";
      3: return "rst_por_n alone";
      4: return "rst_por_n and rst_n";
      5: return "rst_por_n and rst_cfg_n";
      default: return "all three resets";
    endcase
  endfunction

  function automatic bit reset_has_cfg(int kind);
    return kind inside {1, 2, 5, 6};
  endfunction

  task automatic apply_reset(input int kind, input int key_mode = 1);
    case (kind)
      0: core_reset(4);
      1: cfg_reset(2);
      2: both_reset(2);
      default: por_reset(4, kind inside {4, 6}, kind inside {5, 6}, key_mode);
    endcase
  endtask

  // The AXI rules let a ready follow its valid by a cycle, so the first access
  // after a reset may be accepted one clk_cfg cycle after it is offered
  localparam int FIRST_ACCESS_CYCLES = 2;

  // Transfers of the sweep failed by a core reset
  int reset_slverr_transfers = 0;

  task automatic cfg_access_with_reset(input int kind, input bit is_write, input int offset,
                                       input logic [31:0] old_value);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit finished;
    logic [31:0] value;
    logic [31:0] written;
    realtime write_accept_time;
    written = 32'h5A5A_0000 | (offset << 4);
    finished = 1'b0;
    fork
      begin
        write_accept_time = 0;
        if (is_write) begin
          u_cfg.write(REG_TABLE_BASE_LO, written, 4'hF, resp, done);
          if (done) write_accept_time = u_cfg.accept_time;
        end else begin
          u_cfg.read(REG_ID, data, resp, done);
        end
        finished = 1'b1;
      end
      begin
        while (!u_cfg.busy) @(posedge clk);
        repeat (offset) @(posedge clk);
        apply_reset(kind);
      end
    join
    if (!reset_has_cfg(kind)) begin
      check(done && (resp == RESP_OKAY || resp == RESP_SLVERR) &&
            (is_write || (resp == RESP_OKAY ? data == BLOCK_ID : data == 32'h0)),
            $sformatf("%s at offset %0d of a %s: answered %b, data 0x%08h", reset_name(kind), offset,
                      is_write ? "write" : "read", resp, data));

      // Check when a failed transfer is answered
      if (done && resp == RESP_SLVERR) begin
        reset_slverr_transfers++;
        check(u_cfg.answer_edge == 2,
              $sformatf("%s at offset %0d of a %s: SLVERR valid rose at clk_cfg edge %0d of the reset (expected 2)",
                        reset_name(kind), offset, is_write ? "write" : "read", u_cfg.answer_edge));
      end
    end

    // Access in the first clk_cfg cycle after the reset ends
    u_cfg.read(REG_TABLE_BASE_LO, value, resp, done);
    if (kind == 1) begin
      check(done && resp == RESP_OKAY && u_cfg.accept_cycle - u_cfg.start_cycle <= FIRST_ACCESS_CYCLES &&
            (value == old_value || (is_write && value == (written & 32'hFFFF_FFF0))),
            $sformatf("rst_cfg_n at offset %0d: first read after it returns 0x%08h", offset, value));
    end else begin
      logic [31:0] expected;
      expected = (is_write && write_accept_time > reset_release_time) ? (written & 32'hFFFF_FFF0) : 32'h0;
      check(done && resp == RESP_OKAY && value == expected && u_cfg.accept_cycle - u_cfg.start_cycle <= FIRST_ACCESS_CYCLES,
            $sformatf("%s at offset %0d: first read after it accepted at once, 0x%08h (expected 0x%08h)",
                      reset_name(kind), offset, value, expected));
    end
  endtask

  task automatic after_core_reset(input string what);
    int serial;
    int cmd_serial;
    int first_index;
    logic [511:0] key;
    bit valid;
    // Queue a request and a command before the readies rise, so both go in the first ready cycle
    first_index = pool[$urandom_range(pool.size() - 1)];
    valid = current_value(first_index, key);
    xts_issue(first_index, serial);
    cmd_issue(OP_UNPIN, pool[0], '0, 1'b0, cmd_serial);
    enable_engine();
    xts_wait(serial);
    cmd_wait(cmd_serial);
    check(requests[serial].done && (valid ? (requests[serial].status == STATUS_OK && requests[serial].key == key)
                                          : requests[serial].status == STATUS_AUTH_FAIL),
          $sformatf("%s: request in the first ready cycle answered %s", what, status_name(requests[serial].status)));
    check(commands[cmd_serial].done, $sformatf("%s: command in the first ready cycle answered", what));
  endtask


  // rst_por_n in mid-traffic. A miss into a set of dirty keys outside the
  // pool spills its victim while it reloads, and the DRAM model holds the R
  // beats and the B response once each has started, so the reset meets both
  // in flight, under a register read and among the pool's hits.
  localparam int POR_SET = 50;
  int por_busy_rounds = 0;
  int por_miss_index;

  task automatic prepare_por_set();
    int keys [$];
    por_miss_index = index_of(POR_SET, 40);
    seal_in_dram(por_miss_index, random_key());
    install_set(POR_SET, 41, 4, 1'b0, keys);
  endtask

  task automatic por_mid_traffic(input int kind, input int key_mode);
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    bit busy;
    int waited;
    int serial;
    xts_issue(por_miss_index, serial);
    waited = 0;
    while (!(u_dram.hold_r && u_dram.hold_b && u_dram.write_in_flight_index >= 0) && waited < 3000) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (u_dram.read_in_flight_index == por_miss_index) u_dram.hold_r = 1'b1;
      if (u_dram.hold_r && u_dram.write_in_flight_index >= 0) u_dram.hold_b = 1'b1;
      waited++;
    end
    busy = u_dram.write_in_flight_index >= 0 && u_dram.read_in_flight_index >= 0;
    por_busy_rounds += busy;
    $display("  reset with %0d requests outstanding, a write %s and a reload %s", outstanding,
             (u_dram.write_in_flight_index >= 0) ? "in flight" : "not in flight",
             (u_dram.read_in_flight_index >= 0) ? "in flight" : "not in flight");
    traffic_stop = 1'b1;
    internal_key = random_ikey();
    fork
      u_cfg.read(REG_ID, value, resp, done);
      begin
        while (!u_cfg.busy) @(posedge clk);
        repeat ($urandom_range(3)) @(posedge clk);
        apply_reset(kind, key_mode);
      end
    join
    u_dram.hold_b = 1'b0;
    u_dram.hold_r = 1'b0;
    if (!reset_has_cfg(kind)) begin
      check(done && ((resp == RESP_OKAY && value == BLOCK_ID) || (resp == RESP_SLVERR && value == 32'h0)),
            $sformatf("register read under %s answered %b with 0x%08h", reset_name(kind), resp, value));
    end
  endtask

  // After rst_por_n the key is taken in the first cycle after the walk, and KEY_READY follows
  task automatic key_ready_after_walk();
    logic [31:0] status;
    while (cycles_after_por_walk < 1) @(posedge clk);
    reg_get(REG_STATUS, status);
    check(status[1:0] == 2'b10 || status[1:0] == 2'b11,
          $sformatf("INIT_DONE set when the power-on walk ends (STATUS 0x%08h)", status));
    while (cycles_after_por_walk < 40) @(posedge clk);
    reg_get(REG_STATUS, status);
    check(status[1:0] == 2'b11, $sformatf("KEY_READY set within 40 cycles of the walk's end (STATUS 0x%08h)", status));
  endtask

  // S2: the power-on walk zeroes every key SRAM row, a core reset leaves them
  task automatic key_sram_walks();
    int key_rows;
    int tag_rows;
    int serial;
    logic [127:0] digest;
    logic [127:0] digest_after;
    int filled [$];

    step("resets: fill all 256 slots with INSTALLs");
    dram_always_ready();
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        cmd_issue(OP_INSTALL, index_of(set, 100 + way), random_key(), 1'b0, serial);
        filled.push_back(index_of(set, 100 + way));
      end
    end
    wait_all_commands();
    query_srams(key_rows, digest, tag_rows);
    check(key_rows == 1024 && tag_rows == 256,
          $sformatf("every key SRAM row holds a key (%0d of 1024 rows nonzero, %0d of 256 tag words)", key_rows, tag_rows));

    step("resets: a core reset clears the tags and leaves the key SRAMs as they are");
    core_reset(4);
    repeat (TAG_WALK_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    query_srams(key_rows, digest_after, tag_rows);
    check(key_rows == 1024 && digest_after == digest && tag_rows == 0,
          $sformatf("after rst_n: %0d key rows nonzero, digest %s, %0d tag words nonzero", key_rows,
                    (digest_after == digest) ? "unchanged" : "changed", tag_rows));
    enable_engine();
    request_expect(filled[0], STATUS_AUTH_FAIL, "a key lost in the core reset answers its retired entry", serial);

    step("resets: rst_por_n zeroes every key SRAM row by the end of the walk");
    internal_key = random_ikey();
    por_reset(4);
    repeat (POR_WALK_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    query_srams(key_rows, digest_after, tag_rows);
    check(key_rows == 0 && tag_rows == 0,
          $sformatf("after the power-on walk: %0d key rows and %0d tag words nonzero", key_rows, tag_rows));
    enable_engine();
    request_expect(filled[255], STATUS_AUTH_FAIL, "a key lost in the power-on reset", serial);
    dram_random(85, 10, 10);
  endtask

  // P1: key SRAM outputs that keep their last read show zero after the walk
  task automatic key_sram_outputs();
    int index;
    int serial;
    int key_rows;
    int tag_rows;
    logic [127:0] digest;
    logic [511:0] key;

    step("resets: key SRAM outputs that keep their last read through writes and idle cycles");
    kse_sram_fault_pkg::key_hold_read = 1'b1;
    index = index_of(9, 77);
    key = random_key();
    expect_install(index, key, 1'b0, "key to read");
    expect_hit(index, "hit read from all four key SRAMs");
    query_srams(key_rows, digest, tag_rows);
    check(kse_sram_fault_pkg::key_outputs_nonzero == 4,
          $sformatf("after the hit %0d of 4 key SRAM outputs show their stripe", kse_sram_fault_pkg::key_outputs_nonzero));
    internal_key = random_ikey();
    por_reset(4);

    // Ask at the edge that ends the read cycle, before the read shows, and
    // at the next edge
    repeat (POR_WALK_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    query_srams(key_rows, digest, tag_rows);
    check(kse_sram_fault_pkg::key_outputs_nonzero == 4 && key_rows == 0,
          $sformatf("in the read cycle after the walk every row is zero (%0d nonzero) and %0d of 4 key SRAM outputs still show the hit",
                    key_rows, kse_sram_fault_pkg::key_outputs_nonzero));
    query_srams(key_rows, digest, tag_rows);
    check(kse_sram_fault_pkg::key_outputs_nonzero == 0 && key_rows == 0,
          $sformatf("after the read cycle %0d of 4 key SRAM outputs are nonzero, %0d rows nonzero",
                    kse_sram_fault_pkg::key_outputs_nonzero, key_rows));
    kse_sram_fault_pkg::key_hold_read = 1'b0;
    enable_engine();
    request_expect(index, STATUS_AUTH_FAIL, "a key lost in the power-on reset", serial);
  endtask

  // An engine reset edge in the power-on walk restarts it, still 256 cycles long
  task automatic por_walk_restart();
    logic [31:0] status;
    int key_rows;
    int tag_rows;
    logic [127:0] digest;
    step("resets: rst_n in walk cycle 100 restarts the power-on walk");
    internal_key = random_ikey();
    por_reset(4);
    repeat (100) @(posedge clk);
    core_reset(4);
    repeat (150) @(posedge clk);
    reg_get(REG_STATUS, status);
    check(status[1] == 1'b0, $sformatf("INIT_DONE still clear 150 cycles into the restarted walk (STATUS 0x%08h)",
                                       status));
    wait_init_done("restarted walk");
    query_srams(key_rows, digest, tag_rows);
    check(key_rows == 0 && tag_rows == 0, $sformatf("after the restarted walk: %0d key rows and %0d tag words nonzero",
                                                    key_rows, tag_rows));
    enable_engine();
  endtask

  // INIT_DONE rises at the edge that ends the walk's last cycle, 256 cycles
  // after rst_por_n as 64 after rst_n. A register read samples STATUS a fixed
  // number of cycles after it starts, which the ports do not show, so the
  // first start that reads INIT_DONE set is found for each walk and must lie
  // at the same distance from the walk's end. The read samples on one clk
  // phase of clk_cfg only, so the resets are released on both phases.
  localparam int INIT_SWEEP_BEFORE = 16;
  localparam int INIT_SWEEP_AFTER = 4;

  task automatic first_init_done_read(input bit power_on, input int phase, output int first);
    int walk;
    bit set_before;
    string name;
    walk = power_on ? POR_WALK_CYCLES : TAG_WALK_CYCLES;
    if (power_on) begin
      name = "rst_por_n";
    end else begin
      name = "rst_n";
    end
    first = INIT_SWEEP_AFTER + 1;
    set_before = 1'b0;
    for (int offset = -INIT_SWEEP_BEFORE; offset <= INIT_SWEEP_AFTER; offset++) begin
      logic [31:0] status;
      @(posedge clk_cfg);
      repeat (phase) @(posedge clk);
      internal_key = random_ikey();
      if (power_on) begin
        por_reset(4);
      end else begin
        core_reset(4);
      end
      repeat (walk + offset) @(posedge clk);
      reg_get(REG_STATUS, status);
      if (status[1] && first > INIT_SWEEP_AFTER) begin
        first = offset;
      end else if (!status[1] && first <= INIT_SWEEP_AFTER) begin
        set_before = 1'b1;
      end
    end
    check(first > -INIT_SWEEP_BEFORE && first <= INIT_SWEEP_AFTER && !set_before,
          $sformatf("%s, phase %0d: a STATUS read started %0d cycles from the walk's end is the first to read INIT_DONE set, and every later one reads it set",
                    name, phase, first));
  endtask

  task automatic init_done_edge();
    int first_core;
    int first_power;
    step("resets: INIT_DONE rises at the end of the walk's last cycle after rst_n and after rst_por_n");
    for (int phase = 0; phase < 2; phase++) begin
      first_init_done_read(1'b0, phase, first_core);
      first_init_done_read(1'b1, phase, first_power);
      check(first_power == first_core,
            $sformatf("phase %0d: INIT_DONE rises at the edge that ends walk cycle %0d after rst_por_n (first read set at %0d, after rst_n at %0d from the end of walk cycle %0d)",
                      phase, POR_WALK_CYCLES - 1, first_power, first_core, TAG_WALK_CYCLES - 1));
    end
    enable_engine();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    int length;
    int rounds;
    int fails_before;

    step($sformatf("resets: power up, seed %0d", seed));
    power_up(random_ikey(), DEFAULT_BASE);
    dram_random(85, 10, 10);
    nonce_strict = 1'b0;

    step("resets: length of an AXI4-Lite access");
    begin
      longint start;
      start = cycle;
      reg_get(REG_ID, data);
      length = int'(cycle - start) + 2;
      check(length > 0, $sformatf("a register read takes %0d clk cycles", length));
    end

    step("resets: each reset and each pair with rst_por_n swept over the cycles of a register access");
    reg_set(REG_CTRL, 32'h0);
    for (int kind = 0; kind < RESET_KINDS; kind++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        for (int offset = 0; offset <= length; offset++) begin
          logic [31:0] old_value;
          reg_get(REG_TABLE_BASE_LO, old_value);
          current_step = $sformatf("reset %0d %s offset %0d", kind, is_write ? "write" : "read", offset);
          cfg_access_with_reset(kind, is_write, offset, old_value);
        end
      end
    end
    check(reset_slverr_transfers > 0,
          $sformatf("%0d transfers of the sweep answered SLVERR by a core reset", reset_slverr_transfers));
    step("resets: rst_n held for 20 cycles under a register read");
    for (int offset = 0; offset <= length; offset += 2) begin
      logic [31:0] value;
      bit done;
      fork
        u_cfg.read(REG_ID, value, resp, done);
        begin
          while (!u_cfg.busy) @(posedge clk);
          repeat (offset) @(posedge clk);
          core_reset(20);
        end
      join
      check(done && ((resp == RESP_OKAY && value == BLOCK_ID) || (resp == RESP_SLVERR && value == 32'h0)),
            $sformatf("read under a 20-cycle rst_n at offset %0d answered %b with 0x%08h", offset, resp, value));
    end
    table_base = DEFAULT_BASE;
    u_dram.table_base = table_base;
    core_reset(4);
    enable_engine();

    key_sram_walks();
    key_sram_outputs();
    por_walk_restart();
    init_done_edge();

    step("resets: install the traffic pool");
    strict_status = 1'b1;
    build_pool();

    rounds = 2 * RESET_KINDS;
    for (int round = 0; round < rounds; round++) begin
      int kind;
      int run_cycles;
      kind = (round + seed) % RESET_KINDS;
      run_cycles = $urandom_range(3000, 600);
      fails_before = fail_count;
      step($sformatf("resets: round %0d, %s after %0d cycles of traffic", round, reset_name(kind), run_cycles));
      if (kind >= 3) begin
        prepare_por_set();
      end
      fork
        traffic(run_cycles + 400, 60);
        begin
          repeat (run_cycles) @(posedge clk);
          if (kind >= 3) begin
            por_mid_traffic(kind, (round < RESET_KINDS) ? 1 : 2);
          end else if (kind == 1) begin
            logic [31:0] value;
            logic [1:0] resp;
            bit done;
            cfg_reset(2);
            u_cfg.read(REG_ID, value, resp, done);
            check(done && resp == RESP_OKAY && value == BLOCK_ID && u_cfg.accept_cycle - u_cfg.start_cycle <= FIRST_ACCESS_CYCLES,
                  "a register read in the first clk_cfg cycle after rst_cfg_n is accepted at once");
            traffic_stop = 1'b1;
          end else begin
            traffic_stop = 1'b1;
            if (kind == 0) core_reset(4);
            else both_reset(2);
          end
        end
      join
      if (kind == 1) begin
        wait_until_idle();
        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "rst_cfg_n alone keeps CTRL.ENABLE");
        reg_expect(REG_TABLE_BASE_HI, table_base[39:32], 32'hFFFF_FFFF, "rst_cfg_n alone keeps TABLE_BASE_HI");
        check(fail_count == fails_before, "traffic ran through rst_cfg_n without a lost or wrong response");
      end else begin
        reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "the core reset cleared CTRL.ENABLE");
        if (kind >= 3) begin
          key_ready_after_walk();
          after_core_reset("after the power-on reset");
        end else begin
          after_core_reset("after the core reset");
        end
        wait_until_idle();
      end
      sweep_pool($sformatf("resets: sweep after round %0d", round));
    end
    check(por_busy_rounds > 0, $sformatf("%0d of %0d power-on resets met a DRAM write and a reload in flight",
                                         por_busy_rounds, 2 * (RESET_KINDS - 3)));
  endtask

  // Run selection
  // One run can take several tests, separated by commas, because the bench
  // is limited to twelve runs.
  task automatic run_test(input string name);
    case (name)
      "workload":      test_workload();
      "conflicts":     test_conflicts();
      "capacity":      test_capacity();
      "dram_errors":   test_errors();
      "install_order": test_install_order();
      "resets":        test_resets();
      "regs":          test_regs();
      "commands":      test_commands();
      "parity":        test_parity();
      "scan_secret": begin
        test_scan();
        test_scan_lock();
      end
      "stress":        test_stress();
      "gcm":           test_gcm();
      "corners":       test_corners();
      default:    fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int start;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    drive_idle();
    $display("kse_tb: test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    finish_run();
  end
