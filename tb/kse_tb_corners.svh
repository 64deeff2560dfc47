// Corner cases at the ports

  // Bounds on answers
  localparam int ANSWER_BOUND = 1000;
  // Eight reloads queued on the one fill buffer take about 8 x (112 + 40) cycles, so 2,000 covers any wait
  localparam int COMMAND_WAIT_BOUND = 2000;

  // Edge of the last DRAM write response
  longint last_b_edge = -1;

  always @(posedge clk) begin
    if (engine_rst_n && dram_bvalid && dram_bready) begin
      last_b_edge = cycle;
    end
  end

  // Wait for a request or a command without failing, and say whether it was answered
  task automatic await_request(input int serial, input int timeout, output bit answered);
    int waited;
    waited = 0;
    while (!requests[serial].done && !requests[serial].dropped && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    answered = requests[serial].done;
  endtask

  task automatic await_command(input int serial, input int timeout, output bit answered);
    int waited;
    waited = 0;
    while (!commands[serial].done && !commands[serial].dropped && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    answered = commands[serial].done;
  endtask

  // Drop whatever is stuck with a core reset, so that the next case starts clean
  task automatic recover(input string what);
    $display("  recovering with a core reset after %s", what);
    u_dram.hold_b = 1'b0;
    u_dram.hold_r = 1'b0;
    core_reset(4);
    enable_engine();
  endtask

  // Issue one request every spacing cycles, or as soon as the last is accepted
  // A process of the module runs the stream. Verilator builds a forked process
  // that keeps a task's variables as a class, which stops it from flattening
  // the bench and makes the C++ build take hours.
  bit stream_running;
  int stream_issued;
  int stream_indices [$];
  int stream_spacing;
  int stream_serial;

  initial forever begin
    wait (stream_running);
    for (int position = 0; stream_running; position = (position + 1) % stream_indices.size()) begin
      xts_issue(stream_indices[position], stream_serial);
      stream_issued++;
      repeat (stream_spacing) @(posedge clk);
      while (xts_queue.size() > 0 && stream_running) @(posedge clk);
      #(DRIVE_DELAY);
    end
  end

  task automatic start_stream(input int indices [$], input int spacing);
    stream_indices = indices;
    stream_spacing = spacing;
    stream_issued = 0;
    stream_running = 1'b1;
  endtask

  task automatic stop_stream();
    stream_running = 1'b0;
    wait_cycles(2);
  endtask

  // Answers to requests for an index between two edges, by status
  function automatic int answers_between(int index, logic [2:0] status, longint from_cycle, longint to_cycle);
    int count;
    count = 0;
    foreach (requests[serial]) begin
      if (requests[serial].index == index && requests[serial].done && requests[serial].status == status &&
          requests[serial].rsp_cycle >= from_cycle && requests[serial].rsp_cycle <= to_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // Requests for an index accepted by an edge and answered after it
  function automatic int in_flight_at(int index, longint at_cycle);
    int count;
    count = 0;
    foreach (requests[serial]) begin
      if (requests[serial].index == index && requests[serial].req_cycle <= at_cycle &&
          (!requests[serial].done || requests[serial].rsp_cycle > at_cycle)) begin
        count++;
      end
    end
    return count;
  endfunction

  // A reload cancelled by a failed spill, whose slot a miss takes again as its
  // dirty victim, met by a late request for the cancelled index. Three ways of
  // the set are pinned, so every miss in it takes the way of V. The late
  // request is swept one edge at a time across the cancelled entry's answer.
  localparam int CANCEL_OFFSETS = 24;
  localparam int LATER_MISSES = 8;

  task automatic cancelled_entry_merge();
    int later [$];
    int merged;
    int reloaded;
    int lost;
    int earliest;
    int latest;

    step("corners: 1A, late request for a reload cancelled by a failed spill");
    wait_until_idle();
    dram_always_ready();
    for (int i = 0; i < LATER_MISSES; i++) begin
      later.push_back(index_of(48 + i, 40));
      seal_in_dram(later[i], random_key());
    end
    merged = 0;
    reloaded = 0;
    lost = 0;
    earliest = 1000;
    latest = -1000;

    for (int offset = 0; offset < CANCEL_OFFSETS; offset++) begin
      int set;
      int victim;
      int miss;
      int next;
      int clean;
      int first;
      int waiting;
      int taker;
      int late;
      int reads;
      int relative;
      int pinned [$];
      bit answered;
      longint failed_edge;
      logic [511:0] key;
      string outcome;

      set = 2 + offset;
      victim = index_of(set, 1);
      clean = index_of(set, 4);
      miss = index_of(set, 5);
      next = index_of(set, 6);
      current_step = $sformatf("corners: 1A offset %0d", offset);

      // Fill the set: a clean pinned way, two dirty pinned ways and V dirty
      seal_in_dram(next, random_key());
      seal_in_dram(clean, random_key());
      expect_miss_ok(clean, "clean key for the fourth way");
      expect_command(OP_PIN, clean, STATUS_OK, "pin the clean key");
      install_set(set, 2, 2, 1'b1, pinned);
      expect_install(victim, random_key(), 1'b0, "dirty key V");

      // Spill V for a miss whose own entry fails its tag check, and hold the spill's response
      u_dram.hold_b = 1'b1;
      u_dram.next_write_resp = RESP_SLVERR;
      u_dram.next_write_sealed_only = 1'b1;
      xts_issue(miss, first);
      wait_write_held(victim);
      await_request(first, ANSWER_BOUND, answered);
      check(answered && requests[first].status == STATUS_AUTH_FAIL,
            $sformatf("offset %0d: the miss that spills V fails its tag check first (%s)", offset,
                      status_name(requests[first].status)));

      // A reload of V behind the spill, on the clean way, then a miss that replays
      expect_command(OP_UNPIN, clean, STATUS_OK, "unpin the clean key while the spill is held");
      xts_issue(victim, waiting);
      xts_issue(next, taker);
      wait_cycles(40);
      check(!requests[waiting].done && !requests[taker].done,
            $sformatf("offset %0d: the reload of V and the next miss wait for the spill's response", offset));
      reads = reads_of(victim);

      // Release the SLVERR, and request V again offset edges after it
      @(posedge clk);
      #(DRIVE_DELAY);
      u_dram.hold_b = 1'b0;
      repeat (offset) @(posedge clk);
      #(DRIVE_DELAY);
      xts_issue(victim, late);

      await_request(waiting, ANSWER_BOUND, answered);
      failed_edge = last_b_edge;
      void'(current_value(victim, key));
      check(answered && requests[waiting].status == STATUS_OK && requests[waiting].key == key,
            $sformatf("offset %0d: the cancelled reload answers its waiter with V's key (%s)", offset,
                      status_name(requests[waiting].status)));
      await_request(taker, 2 * ANSWER_BOUND, answered);
      check(answered && requests[taker].status == STATUS_OK,
            $sformatf("offset %0d: the miss that took V's slot again completes (%s)", offset,
                      status_name(requests[taker].status)));
      await_request(late, ANSWER_BOUND, answered);
      relative = int'(requests[late].req_cycle - requests[waiting].rsp_cycle);
      earliest = (relative < earliest) ? relative : earliest;
      latest = (relative > latest) ? relative : latest;

      // Let later entries take every entry number, as traffic would
      if (!answered) begin
        int filler [LATER_MISSES];
        for (int i = 0; i < LATER_MISSES; i++) xts_issue(later[i], filler[i]);
        for (int i = 0; i < LATER_MISSES; i++) await_request(filler[i], 2 * ANSWER_BOUND, answered);
        answered = requests[late].done;
      end

      // Judge the late request
      void'(current_value(victim, key));
      if (!answered) begin
        outcome = "never answered";
        lost++;
      end else if (requests[late].status != STATUS_OK || requests[late].key != key) begin
        outcome = $sformatf("answered %s with %s key", status_name(requests[late].status),
                            (requests[late].key == key) ? "V's" : "another");
        lost++;
      end else if (reads_of(victim) == reads) begin
        outcome = "merged into the cancelled entry";
        merged++;
      end else begin
        outcome = "missed and reloaded V";
        reloaded++;
      end
      $display("  offset %0d: SLVERR at edge %0d, cancelled entry answered at E+%0d, late request accepted at E+%0d, %0d edges from that answer: %s",
               offset, failed_edge, requests[waiting].rsp_cycle - failed_edge,
               requests[late].req_cycle - failed_edge, relative, outcome);
      check(answered && requests[late].status == STATUS_OK && requests[late].key == key,
            $sformatf("offset %0d: request for 0x%04h (tag %0d) accepted %0d edges from the cancelled entry's answer is answered OK with V's key within %0d cycles (%s)",
                      offset, victim, requests[late].tag, relative, ANSWER_BOUND, outcome));
      if (answered) begin
        wait_until_idle(4 * ANSWER_BOUND);
      end else begin
        recover("a lost request");
      end
    end

    // The sweep must run from merges to reloads, one edge at a time
    $display("  late requests: %0d merged, %0d reloaded, %0d lost, accepted from %0d to %0d edges after the cancelled entry's answer",
             merged, reloaded, lost, earliest, latest);
    check(earliest < -3 && latest > 0,
          $sformatf("the late requests were accepted across the cancelled entry's answer (%0d to %0d edges)",
                    earliest, latest));
  endtask

  // A request that meets an INSTALL as its retire write fails
  localparam int RETIRE_FIRST_OFFSET = -4;
  localparam int RETIRE_LAST_OFFSET = 10;

  task automatic failed_install_merge();
    int merged;
    int reloaded;
    int lost;

    step("corners: 1B, request around the SLVERR of an INSTALL's retire write");
    wait_until_idle();
    dram_always_ready();
    merged = 0;
    reloaded = 0;
    lost = 0;
    for (int offset = RETIRE_FIRST_OFFSET; offset <= RETIRE_LAST_OFFSET; offset++) begin
      int index;
      int cmd_serial;
      int serial;
      int reads;
      bit answered;
      bit command_done;
      logic [511:0] old_key;
      string outcome;

      index = index_of(20 + offset - RETIRE_FIRST_OFFSET, 7);
      current_step = $sformatf("corners: 1B offset %0d", offset);
      old_key = random_key();
      seal_in_dram(index, old_key);
      reads = reads_of(index);

      // Hold the retire write's SLVERR, then release it and request the index offset edges after it
      u_dram.hold_b = 1'b1;
      u_dram.next_write_resp = RESP_SLVERR;
      u_dram.next_write_sealed_only = 1'b0;
      cmd_issue(OP_INSTALL, index, random_key(), 1'b0, cmd_serial);
      wait_write_held(index);
      @(posedge clk);
      #(DRIVE_DELAY);
      fork
        begin
          repeat (4) @(posedge clk);
          #(DRIVE_DELAY);
          u_dram.hold_b = 1'b0;
        end
        begin
          repeat (4 + offset) @(posedge clk);
          #(DRIVE_DELAY);
          xts_issue(index, serial);
        end
      join
      await_command(cmd_serial, ANSWER_BOUND, command_done);
      await_request(serial, ANSWER_BOUND, answered);

      if (!answered) begin
        outcome = "never answered";
        lost++;
      end else if (requests[serial].status == STATUS_DRAM_ERROR && reads_of(index) == reads) begin
        outcome = "merged into the INSTALL, DRAM_ERROR";
        merged++;
      end else if (requests[serial].status == STATUS_OK && requests[serial].key == old_key) begin
        outcome = "reloaded the key that DRAM holds";
        reloaded++;
      end else begin
        outcome = $sformatf("answered %s", status_name(requests[serial].status));
        lost++;
      end
      $display("  offset %0d: retire SLVERR at edge %0d, request accepted at E%s%0d, INSTALL %s: %s", offset,
               last_b_edge, (requests[serial].req_cycle >= last_b_edge) ? "+" : "",
               requests[serial].req_cycle - last_b_edge,
               command_done ? status_name(commands[cmd_serial].status) : "unanswered", outcome);
      check(command_done && commands[cmd_serial].status == STATUS_DRAM_ERROR,
            $sformatf("offset %0d: INSTALL with a failed retire write answers DRAM_ERROR", offset));
      check(answered && (requests[serial].status == STATUS_DRAM_ERROR ||
                         (requests[serial].status == STATUS_OK && requests[serial].key == old_key)),
            $sformatf("offset %0d: request for 0x%04h (tag %0d) accepted at E%s%0d is answered DRAM_ERROR or with the key in DRAM within %0d cycles (%s)",
                      offset, index, requests[serial].tag, (requests[serial].req_cycle >= last_b_edge) ? "+" : "",
                      requests[serial].req_cycle - last_b_edge, ANSWER_BOUND, outcome));
      if (answered && command_done) begin
        wait_until_idle(4 * ANSWER_BOUND);
      end else begin
        recover("a lost request");
      end
    end

    $display("  requests: %0d merged into the failed INSTALL, %0d reloaded, %0d lost", merged, reloaded, lost);
    check(merged > 0 && reloaded > 0, "the offsets run from merges into the INSTALL to reloads");
  endtask

  // A command that waits on its index while requests for the index keep coming
  task automatic starved_command(input string what, input logic [1:0] op, input int target, input int indices [$],
                                 input int spacing);
    int cmd_serial;
    int reads;
    int reloads;
    int failures;
    int pending;
    bit done;
    longint issued_at;
    longint waited;
    logic [2:0] status;

    reads = reads_of(target);
    start_stream(indices, spacing);
    wait_cycles(400);
    cmd_issue(op, target, random_key(), 1'b0, cmd_serial);
    while (commands[cmd_serial].last_cycle == FOREVER) @(posedge clk);
    issued_at = commands[cmd_serial].last_cycle;
    reads = reads_of(target);
    pending = in_flight_at(target, issued_at);
    await_command(cmd_serial, COMMAND_WAIT_BOUND, done);
    waited = done ? commands[cmd_serial].rsp_cycle - issued_at : cycle - issued_at;
    reloads = reads_of(target) - reads;
    failures = answers_between(target, STATUS_AUTH_FAIL, issued_at, cycle);
    $display("  %s: %0d requests so far, %0d reloads of 0x%04h and %0d AUTH_FAIL answers in the %0d cycles after the last beat, %s",
             what, stream_issued, reloads, target, failures, waited,
             done ? $sformatf("answered %s", status_name(commands[cmd_serial].status)) : "no response");
    check(pending > 0, $sformatf("%s: %0d requests for 0x%04h in flight when the last beat was taken",
                                 what, pending, target));
    check(done, $sformatf("%s: command on 0x%04h answered within %0d cycles of its last beat while requests kept coming (%0d cycles, %0d reloads of the index)",
                          what, target, COMMAND_WAIT_BOUND, waited, reloads));

    // Keep the requests going a little longer, then let the command finish
    wait_cycles(300);
    stop_stream();
    if (!done) begin
      await_command(cmd_serial, 4 * COMMAND_WAIT_BOUND, done);
      $display("  %s: with the requests stopped the command %s", what,
               done ? $sformatf("answered %s after %0d cycles", status_name(commands[cmd_serial].status),
                                commands[cmd_serial].rsp_cycle - issued_at)
                    : "is still unanswered");
    end
    wait_all_requests(4 * COMMAND_WAIT_BOUND);
    status = commands[cmd_serial].status;
    if (!done) begin
      recover("an unanswered command");
    end else begin
      wait_until_idle(4 * COMMAND_WAIT_BOUND);
    end
  endtask

  task automatic starved_commands();
    int target;
    int stream [$];
    int cmd_serial;
    int victims [$];
    logic [767:0] damaged;

    step("corners: 2A, INSTALL of an index whose entry fails while requests for it keep coming");
    wait_until_idle();
    dram_always_ready();
    target = index_of(44, 1);
    seal_in_dram(target, random_key());
    damaged = u_dram.peek_entry(target);
    damaged[300] = !damaged[300];
    stream = '{target};

    // Every miss of the index spills a dirty victim, and its failed entry lives
    // until the victim's write response. Each DRAM latency moves the entry's
    // end against the requests by one cycle.
    for (int latency = 0; latency < 4; latency++) begin
      current_step = $sformatf("corners: 2A DRAM latency %0d", latency);
      install_set(44, 10 + 4 * latency, 4, 1'b0, victims);
      void'(u_dram.preload_entry(target, damaged));
      set_value(target, '0, 1'b0, cycle);
      u_dram.r_latency_min = latency;
      u_dram.r_latency_max = latency;
      u_dram.b_latency_min = latency;
      u_dram.b_latency_max = latency;
      starved_command($sformatf("2A INSTALL, DRAM latency %0d", latency), OP_INSTALL, target, stream, 3);
      cmd_serial = command_serial;
      check(commands[cmd_serial].done && commands[cmd_serial].status == STATUS_OK,
            $sformatf("2A DRAM latency %0d: INSTALL answered OK (%s)", latency,
                      commands[cmd_serial].done ? status_name(commands[cmd_serial].status) : "no response"));
      if (commands[cmd_serial].done && commands[cmd_serial].status == STATUS_OK) begin
        expect_hit(target, "2A: the installed key");
        expect_command(OP_EVICT, target, STATUS_OK, "2A: spill the installed key");
      end
    end
    dram_always_ready();

    step("corners: 2B, PIN of one of five indices of a set requested in turn");
    stream.delete();
    for (int i = 0; i < 5; i++) begin
      stream.push_back(index_of(45, 1 + i));
      seal_in_dram(stream[i], random_key());
    end
    starved_command("2B PIN", OP_PIN, stream[2], stream, 4);
    cmd_serial = command_serial;
    check(commands[cmd_serial].done && commands[cmd_serial].status inside {STATUS_OK, STATUS_NOT_PRESENT},
          $sformatf("2B: PIN answered OK or NOT_PRESENT (%s)",
                    commands[cmd_serial].done ? status_name(commands[cmd_serial].status) : "no response"));
    if (pin_state.exists(stream[2]) && pin_state[stream[2]] == 1) begin
      expect_command(OP_UNPIN, stream[2], STATUS_OK, "2B: unpin again");
    end
  endtask

  // Reloads and spills seen at the DRAM model
  function automatic int stream_reads();
    int count;
    count = 0;
    foreach (stream_indices[i]) begin
      count += reads_of(stream_indices[i]);
    end
    return count;
  endfunction

  function automatic int sealed_jobs_after(int first_job, int set = -1);
    int count;
    count = 0;
    for (int job = first_job + 1; job <= u_dram.job_count; job++) begin
      if (u_dram.job_kind[job] == JOB_SEALED && (set < 0 || u_dram.job_index[job][5:0] == set)) begin
        count++;
      end
    end
    return count;
  endfunction

  // An INSTALL that waits for a resource of the table while requests keep missing
  // The port must be held by a replay, with at least busy_floor requests
  // taken and unanswered, when the INSTALL's last beat is accepted.
  task automatic install_behind_misses(input string what, input int target, input int indices [$], input int spacing,
                                       input int busy_floor, output int cmd_serial, output int first_job);
    int busy;
    int reads;
    int issued;
    int blocked_cycles;
    bit blocked;
    bit done;
    longint issued_at;
    longint waited;

    start_stream(indices, spacing);
    wait_cycles(400);
    cmd_issue(OP_INSTALL, target, random_key(), 1'b0, cmd_serial);
    while (commands[cmd_serial].last_cycle == FOREVER) @(posedge clk);
    #(DRIVE_DELAY);
    issued_at = commands[cmd_serial].last_cycle;
    busy = outstanding;
    blocked = xts_req_valid && !xts_req_ready;
    reads = stream_reads();
    issued = stream_issued;
    first_job = u_dram.job_count;

    // Count the cycles in which a request waits at the port
    blocked_cycles = 0;
    while (!commands[cmd_serial].done && cycle - issued_at < COMMAND_WAIT_BOUND) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      blocked_cycles += (xts_req_valid && !xts_req_ready) ? 1 : 0;
    end
    done = commands[cmd_serial].done;
    waited = done ? commands[cmd_serial].rsp_cycle - issued_at : cycle - issued_at;
    $display("  %s: %0d requests unanswered at the last beat, port %s; in the %0d cycles after it %0d requests taken, %0d reloads and %0d spills for the stream, port held for %0d cycles, %s",
             what, busy, blocked ? "held by a replay" : "open", waited, stream_issued - issued, stream_reads() - reads,
             sealed_jobs_after(first_job) - sealed_jobs_after(first_job, target[5:0]), blocked_cycles,
             done ? $sformatf("answered %s", status_name(commands[cmd_serial].status)) : "no response");
    check(busy >= busy_floor && blocked,
          $sformatf("%s: %0d requests unanswered and a replay holding the port when the INSTALL's last beat was taken",
                    what, busy));
    check(done && commands[cmd_serial].status == STATUS_OK,
          $sformatf("%s: INSTALL of 0x%04h answered OK within %0d cycles of its last beat while requests kept missing (%0d cycles, %s)",
                    what, target, COMMAND_WAIT_BOUND, waited,
                    done ? status_name(commands[cmd_serial].status) : "no response"));

    // Keep the requests going a little longer, then let the INSTALL finish
    wait_cycles(300);
    stop_stream();
    if (!done) begin
      await_command(cmd_serial, 4 * COMMAND_WAIT_BOUND, done);
      $display("  %s: with the requests stopped the INSTALL %s", what,
               done ? $sformatf("answered %s %0d cycles after its last beat", status_name(commands[cmd_serial].status),
                                commands[cmd_serial].rsp_cycle - issued_at)
                    : "is still unanswered");
    end
    wait_all_requests(4 * COMMAND_WAIT_BOUND);
    if (!done) begin
      recover("an unanswered command");
    end else begin
      wait_until_idle(4 * COMMAND_WAIT_BOUND);
      // The requests after the answer can evict the installed slot, so its key may come from a reload
      if (commands[cmd_serial].status == STATUS_OK) begin
        expect_key(target, $sformatf("%s: the installed key", what));
      end
    end
  endtask

  task automatic resource_waits();
    int stream [$];
    int dirty_sets [$];
    int dirty [$];
    int target;
    int spacing;
    int busy_floor;
    int cmd_serial;
    int first_job;
    string part_name;

    for (int part = 0; part < 3; part++) begin
      stream.delete();
      dirty_sets.delete();
      case (part)
        0: begin
          part_name = "5A";
          step("corners: 5A, INSTALL while requests keep all 8 miss entries live");
          for (int set = 1; set < 64; set++) begin
            stream.push_back(index_of(set, 100));
          end
          target = index_of(0, 20);
          spacing = 0;
          busy_floor = 9;
        end
        1: begin
          part_name = "5B";
          step("corners: 5B, INSTALL while requests keep every way of its set reserved");
          for (int upper = 101; upper < 106; upper++) begin
            stream.push_back(index_of(50, upper));
          end
          target = index_of(50, 106);
          spacing = 4;
          busy_floor = 5;
        end
        default: begin
          // Fill the target's set and the requested sets with dirty keys, so
          // that every miss and the INSTALL spill, one at a time
          part_name = "5C";
          step("corners: 5C, INSTALL with a dirty victim while requests keep spilling dirty victims");
          for (int upper = 115; upper < 119; upper++) begin
            for (int set = 57; set < 63; set++) begin
              stream.push_back(index_of(set, upper));
            end
          end
          for (int set = 56; set < 63; set++) begin
            dirty_sets.push_back(set);
          end
          target = index_of(56, 114);
          spacing = 0;
          busy_floor = 2;
        end
      endcase

      // Seal the requested keys, then fill
      wait_until_idle();
      dram_always_ready();
      foreach (stream[i]) begin
        seal_in_dram(stream[i], random_key());
      end
      foreach (dirty_sets[i]) begin
        install_set(dirty_sets[i], 110, 4, 1'b0, dirty);
      end

      u_dram.r_latency_min = 10;
      u_dram.r_latency_max = 10;
      install_behind_misses(part_name, target, stream, spacing, busy_floor, cmd_serial, first_job);
      if (dirty_sets.size() > 0) begin
        check(sealed_jobs_after(first_job, target[5:0]) == 1,
              $sformatf("%s: the INSTALL spilled one dirty key of set %0d (%0d spills)", part_name, target[5:0],
                        sealed_jobs_after(first_job, target[5:0])));
      end
    end
    dram_always_ready();
  endtask

  // Run the resource waits in a process of the module
  // The simulator inlines every task that the test calls into one C++
  // function, and a few more cases there took its build from minutes to over
  // an hour.
  bit resource_waits_start;
  bit resource_waits_done;

  initial forever begin
    wait (resource_waits_start);
    resource_waits_start = 1'b0;
    resource_waits();
    resource_waits_done = 1'b1;
  end

  // A second core reset right after the engine takes a new internal key
  task automatic double_core_reset(input logic [255:0] new_key, input int gap, output longint take_edge,
                                   output longint second_edge);
    // First reset, with the new key held from the release
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    ikey_valid = 1'b0;
    @(posedge clk);
    drop_in_flight();
    repeat (3) @(posedge clk);
    values_from_dram(cycle);
    internal_key = new_key;
    key_taken();
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ikey_key = new_key;
    ikey_valid = 1'b1;

    // The take edge ends walk cycle 0, and the second reset is sampled gap edges later
    @(posedge clk);
    take_edge = cycle;
    repeat (gap - 1) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    ikey_valid = 1'b0;
    @(posedge clk);
    second_edge = cycle;
    drop_in_flight();
    repeat (3) @(posedge clk);
    values_from_dram(cycle);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ikey_valid = 1'b1;
  endtask

  task automatic nonce_after_key_change();
    step("corners: 3, core reset right after a key change");
    wait_until_idle();
    dram_always_ready();
    for (int gap = 1; gap <= 3; gap++) begin
      int index;
      int job;
      longint take_edge;
      longint second_edge;
      logic [63:0] nonce;

      index = index_of(46, gap);
      current_step = $sformatf("corners: 3 gap %0d", gap);
      seal_in_dram(index_of(47, gap), random_key());
      check(u_dram.job_kind[u_dram.job_count] == JOB_SEALED,
            $sformatf("gap %0d: one spill under the held key, nonce %0d", gap, u_dram.job_nonce[u_dram.job_count]));
      double_core_reset(random_ikey(), gap, take_edge, second_edge);
      enable_engine();
      expect_install(index, random_key(), 1'b0, "key under the new internal key");
      expect_command(OP_EVICT, index, STATUS_OK, "its spill");
      job = u_dram.job_count;
      nonce = u_dram.job_nonce[job];
      $display("  gap %0d: key taken at edge %0d, second rst_n sampled low from edge %0d, EVICT sealed with nonce %0d",
               gap, take_edge, second_edge, nonce);
      check(second_edge - take_edge == gap, $sformatf("gap %0d: the second reset starts %0d edges after the take",
                                                      gap, second_edge - take_edge));
      check(u_dram.job_kind[job] == JOB_SEALED && u_dram.job_index[job] == index && nonce == 0,
            $sformatf("gap %0d: the first spill under the new key uses nonce 0 (nonce %0d)", gap, nonce));
      expect_miss_ok(index, "the entry opens under the new key");
    end
  endtask

  // AXI4-Lite readies against the valids, with the front end idle
  task automatic axil_ready_paths();
    int probes;
    real raise_at [2];

    step("corners: 4, AXI4-Lite outputs against valids raised between clk_cfg edges");
    wait_until_idle();

    // Raise before and after the clk edge inside the clk_cfg period
    raise_at = '{0.25 * period_ns, 1.25 * period_ns};
    probes = 0;
    for (int kind = 0; kind < 3; kind++) begin
      foreach (raise_at[i]) begin
        bit offer_write;
        bit offer_read;
        bit finished;
        logic [4:0] idle_view;
        logic [4:0] raised_view;
        logic [4:0] closing_view;
        logic [1:0] write_resp;
        logic [1:0] read_resp;
        logic [31:0] read_data;
        string what;

        offer_write = kind != 1;
        offer_read = kind != 0;
        what = (kind == 0) ? "cfg_awvalid and cfg_wvalid" : (kind == 1) ? "cfg_arvalid" : "all three valids";
        u_cfg.probe(offer_write, offer_read, raise_at[i], 1.9 * period_ns, REG_ERRORS, 32'h0, REG_ID,
                    idle_view, raised_view, closing_view, write_resp, read_data, read_resp, finished);
        probes++;
        $display("  %s raised %0.2f ns after a clk_cfg edge: awready, wready, arready, bvalid, rvalid %b before, %b after, %b before the next edge",
                 what, raise_at[i], idle_view, raised_view, closing_view);
        check(idle_view[1:0] == 2'b00 && raised_view == idle_view && closing_view == idle_view,
              $sformatf("no AXI4-Lite ready or response valid moved with %s raised %0.2f ns after a clk_cfg edge (%b, %b, %b)",
                        what, raise_at[i], idle_view, raised_view, closing_view));
        check(finished && (!offer_write || write_resp == RESP_OKAY) &&
              (!offer_read || (read_resp == RESP_OKAY && read_data == BLOCK_ID)),
              $sformatf("the probe's %s completed (write %b, read %b 0x%08h)", what, write_resp, read_resp, read_data));
      end
    end
    check(probes == 6, $sformatf("%0d probes with the front end idle", probes));
  endtask

  // Run one case and print its verdict
  task automatic run_case(input string name, input int which);
    int failures_before;
    failures_before = fail_count;
    case (which)
      0: axil_ready_paths();
      1: nonce_after_key_change();
      2: starved_commands();
      3: failed_install_merge();
      4: cancelled_entry_merge();
      default: begin
        resource_waits_done = 1'b0;
        resource_waits_start = 1'b1;
        wait (resource_waits_done);
      end
    endcase
    $display("corners: case %s %s", name,
             (fail_count == failures_before) ? "passed"
             : $sformatf("FAILED with %0d failures", fail_count - failures_before));
  endtask

  // Run every case
  task automatic test_corners();
    step("corners: power up");
    power_up(random_ikey(), DEFAULT_BASE);
    run_case("4 (AXI4-Lite readies)", 0);
    run_case("5A to 5C (INSTALL waiting for a miss entry, a way or the spill buffer)", 5);
    run_case("3 (nonce after a core reset)", 1);
    run_case("2A and 2B (waiting commands)", 2);
    run_case("1B (failed INSTALL)", 3);
    run_case("1A (cancelled reload)", 4);
  endtask
