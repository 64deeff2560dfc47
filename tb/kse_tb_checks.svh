// Drivers, monitors and scoreboard

  // Job kinds of the DRAM model
  localparam int JOB_SEALED  = 0;
  localparam int JOB_RETIRE  = 1;
  localparam int JOB_PRELOAD = 3;

  // Inputs that a task drives change this long after the clock edge
  localparam real DRIVE_DELAY = 0.1;

  // Reporting
  int     fail_count;
  int     check_count;
  longint cycle;
  string  current_step;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 300) begin
      $display("BENCH FAIL: %s [%s, cycle %0d]", message, current_step, cycle);
    end
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (condition) begin
      $display("  ok    %s", message);
    end else begin
      fail(message);
    end
  endfunction

  function automatic void step(string name);
    current_step = name;
    $display("[%0d] %s", cycle, name);
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      STATUS_OK:          return "OK";
      STATUS_PINNED_SET:  return "PINNED_SET";
      STATUS_AUTH_FAIL:   return "AUTH_FAIL";
      STATUS_DRAM_ERROR:  return "DRAM_ERROR";
      STATUS_PARITY:      return "PARITY";
      STATUS_NOT_PRESENT: return "NOT_PRESENT";
      STATUS_DISABLED:    return "DISABLED";
      STATUS_BAD_COMMAND: return "BAD_COMMAND";
      default:            return "X";
    endcase
  endfunction

  function automatic logic [511:0] random_key();
    logic [511:0] key;
    for (int i = 0; i < 16; i++) begin
      key[32*i +: 32] = $urandom();
    end
    return key;
  endfunction

  function automatic string key_text(logic [511:0] key);
    return $sformatf("%032h..%032h", key[511:384], key[127:0]);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 400000;
    end
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL: %0d of %0d checks failed", fail_count, check_count);
    $finish;
  end

  // Scoreboard: each index has a list of values with the interval in which a response may carry them
  typedef struct {
    logic [511:0] key;
    bit           valid;
    longint       from_cycle;
    longint       to_cycle;
    bit           possible;
  } value_t;

  value_t       values [int][$];
  logic [511:0] job_key [int];
  bit           job_key_valid [int];
  logic [255:0] job_ikey [int];
  int           pin_state [int];
  int           tracked_indices [$];
  bit           strict_status;
  bit           nonce_strict = 1'b1;
  bit           nonce_known = 1'b1;
  logic [63:0]  nonce_next;
  int           sealed_jobs_seen;
  logic [255:0] held_ikey;
  bit           held_ikey_known;

  function automatic void track(int index);
    foreach (tracked_indices[i]) begin
      if (tracked_indices[i] == index) begin
        return;
      end
    end
    tracked_indices.push_back(index);
  endfunction

  function automatic void set_value(int index, logic [511:0] key, bit valid, longint at_cycle);
    value_t entry;
    track(index);
    if (values.exists(index) && values[index].size() > 0) begin
      for (int i = 0; i < values[index].size(); i++) begin
        if (values[index][i].to_cycle == FOREVER && !values[index][i].possible) begin
          values[index][i].to_cycle = at_cycle;
        end
      end
      while (values[index].size() > 8) begin
        void'(values[index].pop_front());
      end
    end
    entry.key = key;
    entry.valid = valid;
    entry.from_cycle = at_cycle;
    entry.to_cycle = FOREVER;
    entry.possible = 1'b0;
    values[index].push_back(entry);
  endfunction

  // A key that can be returned for a while without being the value (an INSTALL in progress)
  function automatic void add_possible(int index, logic [511:0] key, longint from_cycle, longint to_cycle);
    value_t entry;
    track(index);
    entry.key = key;
    entry.valid = 1'b1;
    entry.from_cycle = from_cycle;
    entry.to_cycle = to_cycle;
    entry.possible = 1'b1;
    values[index].push_back(entry);
  endfunction

  function automatic void close_possible(int index, longint at_cycle);
    if (!values.exists(index)) begin
      return;
    end
    foreach (values[index][i]) begin
      if (values[index][i].possible && values[index][i].to_cycle == FOREVER) begin
        values[index][i].to_cycle = at_cycle;
      end
    end
  endfunction

  function automatic bit current_value(int index, output logic [511:0] key);
    key = '0;
    if (!values.exists(index)) begin
      return 1'b0;
    end
    for (int i = values[index].size() - 1; i >= 0; i--) begin
      if (values[index][i].to_cycle == FOREVER && !values[index][i].possible) begin
        key = values[index][i].key;
        return values[index][i].valid;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit key_allowed(int index, logic [511:0] key, longint from_cycle, longint to_cycle);
    if (!values.exists(index)) begin
      return 1'b0;
    end
    foreach (values[index][i]) begin
      if (values[index][i].valid && values[index][i].key == key &&
          values[index][i].from_cycle <= to_cycle && values[index][i].to_cycle >= from_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An index that never held a key answers AUTH_FAIL, even after a failed INSTALL left a possible key
  function automatic bit none_allowed(int index, longint from_cycle, longint to_cycle);
    bit held;
    held = 1'b0;
    if (!values.exists(index) || values[index].size() == 0) begin
      return 1'b1;
    end
    foreach (values[index][i]) begin
      if (!values[index][i].possible) begin
        held = 1'b1;
      end
      if (!values[index][i].valid &&
          values[index][i].from_cycle <= to_cycle && values[index][i].to_cycle >= from_cycle) begin
        return 1'b1;
      end
    end
    return !held;
  endfunction

  // Value of an index as its DRAM entry gives it under the internal key now in use
  function automatic bit dram_value(int index, output logic [511:0] key);
    int job;
    key = '0;
    job = u_dram.entry_job(index);
    if (job < 0 || !job_key_valid.exists(job) || !job_key_valid[job]) begin
      return 1'b0;
    end
    if (job_ikey.exists(job) && job_ikey[job] != internal_key) begin
      return 1'b0;
    end
    key = job_key[job];
    return 1'b1;
  endfunction

  // After a core reset every cached key is gone, so each index holds what its DRAM entry holds
  function automatic void values_from_dram(longint at_cycle);
    logic [511:0] key;
    bit valid;
    foreach (tracked_indices[i]) begin
      close_possible(tracked_indices[i], at_cycle);
      valid = dram_value(tracked_indices[i], key);
      set_value(tracked_indices[i], key, valid, at_cycle);
    end
  endfunction

  // Pending INSTALL keys, one per index
  logic [511:0] install_key [int];
  longint       install_from [int];

  // Give each new DRAM write the key that it must seal, and check its nonce
  always @(posedge clk) begin
    int job;
    int index;
    logic [511:0] key;
    while (u_dram.job_started_q.size() > 0) begin
      job = u_dram.job_started_q.pop_front();
      index = u_dram.job_index[job];
      if (u_dram.job_kind[job] == JOB_SEALED) begin
        sealed_jobs_seen++;
        job_ikey[job] = held_ikey;
        if (install_key.exists(index)) begin
          job_key[job] = install_key[index];
          job_key_valid[job] = 1'b1;
        end else begin
          job_key_valid[job] = current_value(index, key);
          job_key[job] = key;
        end
        if (!job_key_valid[job]) begin
          fail($sformatf("spill of index 0x%04h, which holds no installed key", index));
        end
        if (nonce_known) begin
          if (nonce_strict && u_dram.job_nonce[job] != nonce_next) begin
            fail($sformatf("spill of 0x%04h uses nonce %0d, expected %0d", index, u_dram.job_nonce[job], nonce_next));
          end else if (!nonce_strict && u_dram.job_nonce[job] < nonce_next) begin
            fail($sformatf("spill of 0x%04h reuses nonce %0d (next unused %0d)", index, u_dram.job_nonce[job], nonce_next));
          end
        end
        nonce_next = u_dram.job_nonce[job] + 1;
        nonce_known = 1'b1;
      end else begin
        job_key_valid[job] = 1'b0;
      end
    end
  end

  // XTS requests
  typedef struct {
    int           serial;
    int           index;
    int           tag;
    longint       req_cycle;
    longint       rsp_cycle;
    logic [2:0]   status;
    logic [511:0] key;
    bit           done;
    bit           dropped;
  } request_t;

  request_t requests [int];
  int       request_serial;
  int       xts_queue [$];
  int       tag_owner [256];
  bit       tag_busy [256];
  int       tags_in_use;
  int       outstanding;
  int       responses_seen;
  int       rsp_ready_pct = 100;
  bit       rsp_ready_hold_low;
  int       req_gap_pct;
  int       last_tag;

  function automatic int allocate_tag();
    for (int i = 1; i <= 256; i++) begin
      int tag;
      tag = (last_tag + i) % 256;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        tags_in_use++;
        last_tag = tag;
        return tag;
      end
    end
    return -1;
  endfunction

  // Queue a request and return its serial number
  task automatic xts_issue(input int index, output int serial);
    int tag;
    tag = allocate_tag();
    while (tag < 0) begin
      @(posedge clk);
      tag = allocate_tag();
    end
    request_serial++;
    serial = request_serial;
    requests[serial].serial = serial;
    requests[serial].index = index;
    requests[serial].tag = tag;
    requests[serial].req_cycle = FOREVER;
    requests[serial].done = 1'b0;
    requests[serial].dropped = 1'b0;
    tag_owner[tag] = serial;
    xts_queue.push_back(serial);
    track(index);
  endtask

  task automatic xts_wait(input int serial, input int timeout = 20000);
    int waited;
    waited = 0;
    while (!requests[serial].done && !requests[serial].dropped) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("request for 0x%04h (tag %0d) not answered in %0d cycles",
                       requests[serial].index, requests[serial].tag, timeout));
        return;
      end
    end
  endtask

  task automatic wait_all_requests(input int timeout = 50000);
    int waited;
    waited = 0;
    while (outstanding > 0 || xts_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d requests still unanswered after %0d cycles", outstanding + xts_queue.size(), timeout));
        return;
      end
    end
  endtask

  function automatic int latency(int serial);
    return int'(requests[serial].rsp_cycle - requests[serial].req_cycle);
  endfunction

  bit xts_flush;
  bit cmd_flush;

  // Drive requests; a valid stays up with its payload until ready
  always @(posedge clk) begin
    bit accepted;
    accepted = xts_req_valid && xts_req_ready && engine_rst_n && xts_queue.size() > 0;
    if (xts_flush) begin
      xts_flush = 1'b0;
      xts_req_valid <= 1'b0;
    end else begin
      if (accepted) begin
        int serial;
        serial = xts_queue.pop_front();
        requests[serial].req_cycle = cycle;
        outstanding++;
      end
      if (!xts_req_valid || accepted) begin
        if (xts_queue.size() > 0 && !scan_shifting && (req_gap_pct == 0 || $urandom_range(99) >= req_gap_pct)) begin
          xts_req_valid <= 1'b1;
          xts_req_index <= 16'(requests[xts_queue[0]].index);
          xts_req_tag <= 8'(requests[xts_queue[0]].tag);
        end else begin
          xts_req_valid <= 1'b0;
        end
      end
    end
    if (rsp_ready_hold_low) begin
      xts_rsp_ready <= 1'b0;
    end else begin
      xts_rsp_ready <= (rsp_ready_pct >= 100) || ($urandom_range(99) < rsp_ready_pct);
    end
  end

  // Check every response against the scoreboard
  function automatic void judge_response(int serial);
    int index;
    logic [2:0] status;
    longint from_cycle;
    longint to_cycle;
    index = requests[serial].index;
    status = requests[serial].status;
    from_cycle = requests[serial].req_cycle;
    to_cycle = requests[serial].rsp_cycle;
    if (status != STATUS_OK && requests[serial].key != '0) begin
      fail($sformatf("response %s for 0x%04h carries a nonzero key", status_name(status), index));
    end
    if (status == STATUS_OK && !key_allowed(index, requests[serial].key, from_cycle, to_cycle)) begin
      fail($sformatf("OK response for 0x%04h carries a key that the index did not hold: %s",
                     index, key_text(requests[serial].key)));
    end
    if (status inside {STATUS_NOT_PRESENT, STATUS_DISABLED, STATUS_BAD_COMMAND} || $isunknown(status)) begin
      fail($sformatf("request for 0x%04h answered with %s", index, status_name(status)));
    end
    if (strict_status) begin
      case (status)
        STATUS_OK: begin
        end
        STATUS_AUTH_FAIL: begin
          if (!none_allowed(index, from_cycle, to_cycle)) begin
            fail($sformatf("AUTH_FAIL for 0x%04h, which holds a key", index));
          end
        end
        STATUS_DRAM_ERROR: begin
          if (!u_dram.error_since(from_cycle - 4000)) begin
            fail($sformatf("DRAM_ERROR for 0x%04h with no DRAM error response", index));
          end
        end
        default: begin
          fail($sformatf("request for 0x%04h answered %s", index, status_name(status)));
        end
      endcase
    end
  endfunction

  logic         prev_rsp_valid, prev_rsp_ready;
  logic [7:0]   prev_rsp_tag;
  logic [2:0]   prev_rsp_status;
  logic [511:0] prev_rsp_key;
  int           reset_edges;
  bit           after_first_reset;

  always @(posedge clk) begin
    if (!engine_rst_n) begin
      reset_edges <= scan_shifting ? 0 : reset_edges + 1;
      if ((reset_edges > 0 || after_first_reset) && !scan_shifting &&
          (xts_req_ready || cmd_ready || xts_rsp_valid || cmd_rsp_valid)) begin
        fail($sformatf("with %s low (edge %0d of the reset): xts_req_ready %b, cmd_ready %b, xts_rsp_valid %b, cmd_rsp_valid %b",
                       rst_por_n ? "rst_n" : "rst_por_n", reset_edges + 1, xts_req_ready, cmd_ready, xts_rsp_valid,
                       cmd_rsp_valid));
      end
      prev_rsp_valid <= 1'b0;
    end else begin
      if (reset_edges > 0) begin
        after_first_reset <= 1'b1;
      end
      reset_edges <= 0;
      if (!scan_shifting && prev_rsp_valid && !prev_rsp_ready &&
          (!xts_rsp_valid || xts_rsp_tag != prev_rsp_tag || xts_rsp_status != prev_rsp_status ||
           xts_rsp_key != prev_rsp_key)) begin
        fail("xts_rsp_valid dropped or its payload changed before xts_rsp_ready");
      end
      prev_rsp_valid <= xts_rsp_valid && !scan_shifting;
      prev_rsp_ready <= xts_rsp_ready;
      prev_rsp_tag <= xts_rsp_tag;
      prev_rsp_status <= xts_rsp_status;
      prev_rsp_key <= xts_rsp_key;
      if (xts_rsp_valid && xts_rsp_ready && !scan_shifting) begin
        int tag;
        int serial;
        tag = int'(xts_rsp_tag);
        if (!tag_busy[tag] || requests[tag_owner[tag]].req_cycle == FOREVER) begin
          fail($sformatf("response with tag %0d, which has no request outstanding", tag));
        end else begin
          serial = tag_owner[tag];
          requests[serial].rsp_cycle = cycle;
          requests[serial].status = xts_rsp_status;
          requests[serial].key = xts_rsp_key;
          requests[serial].done = 1'b1;
          tag_busy[tag] = 1'b0;
          tags_in_use--;
          outstanding--;
          responses_seen++;
          judge_response(serial);
        end
      end
    end
  end

  // Drop every request and command in flight, as a core reset does
  function automatic void drop_in_flight();
    foreach (tag_busy[tag]) begin
      if (tag_busy[tag]) begin
        requests[tag_owner[tag]].dropped = 1'b1;
        tag_busy[tag] = 1'b0;
      end
    end
    xts_queue.delete();
    xts_flush = 1'b1;
    cmd_flush = 1'b1;
    tags_in_use = 0;
    outstanding = 0;
    foreach (commands[serial]) begin
      if (!commands[serial].done) begin
        commands[serial].dropped = 1'b1;
      end
    end
    command_queue.delete();
    command_wait_q.delete();
    install_key.delete();
    foreach (pin_state[index]) begin
      pin_state[index] = 0;
    end
  endfunction

  // Commands
  typedef struct {
    int           serial;
    logic [1:0]   op;
    int           index;
    bit           pin;
    logic [511:0] key;
    int           beats;
    int           pause_beat;
    int           pause_cycles;
    bit           bad;
    longint       beat0_cycle;
    longint       last_cycle;
    longint       rsp_cycle;
    logic [2:0]   status;
    bit           done;
    bit           dropped;
  } command_t;

  command_t commands [int];
  int       command_serial;
  int       command_queue [$];
  int       command_wait_q [$];
  int       cmd_rsp_ready_pct = 100;
  int       cmd_beat_sent;
  int       cmd_pause_left;

  // Queue a command; a beat count or last beat other than the opcode's makes a bad one
  task automatic cmd_issue(input logic [1:0] op, input int index, input logic [511:0] key, input bit pin,
                           output int serial, input int beats = -1,
                           input int pause_beat = -1, input int pause_cycles = 0);
    command_serial++;
    serial = command_serial;
    commands[serial].serial = serial;
    commands[serial].op = op;
    commands[serial].index = index;
    commands[serial].pin = pin;
    commands[serial].key = key;
    commands[serial].beats = (beats < 0) ? ((op == OP_INSTALL) ? 4 : 1) : beats;
    commands[serial].bad = commands[serial].beats != ((op == OP_INSTALL) ? 4 : 1);
    commands[serial].pause_beat = pause_beat;
    commands[serial].pause_cycles = pause_cycles;
    commands[serial].beat0_cycle = FOREVER;
    commands[serial].last_cycle = FOREVER;
    commands[serial].done = 1'b0;
    commands[serial].dropped = 1'b0;
    command_queue.push_back(serial);
    track(index);
  endtask

  task automatic cmd_wait(input int serial, input int timeout = 20000);
    int waited;
    waited = 0;
    while (!commands[serial].done && !commands[serial].dropped) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("command %0d for 0x%04h not answered in %0d cycles",
                       commands[serial].op, commands[serial].index, timeout));
        return;
      end
    end
  endtask

  task automatic cmd_run(input logic [1:0] op, input int index, input logic [511:0] key, input bit pin,
                         output logic [2:0] status);
    int serial;
    cmd_issue(op, index, key, pin, serial);
    cmd_wait(serial);
    status = commands[serial].done ? commands[serial].status : 3'bx;
  endtask

  task automatic install(input int index, input logic [511:0] key, input bit pin, output logic [2:0] status);
    cmd_run(OP_INSTALL, index, key, pin, status);
  endtask

  task automatic command(input logic [1:0] op, input int index, output logic [2:0] status);
    cmd_run(op, index, '0, 1'b0, status);
  endtask

  function automatic logic [127:0] beat_data(int serial, int beat);
    return (beat < 4) ? commands[serial].key[128*beat +: 128] : 128'h0;
  endfunction

  // Drive command beats; only the head of the queue is presented
  always @(posedge clk) begin
    int serial;
    bit accepted;
    accepted = cmd_valid && cmd_ready && engine_rst_n && command_queue.size() > 0;
    if (cmd_flush) begin
      cmd_flush = 1'b0;
      cmd_valid <= 1'b0;
      cmd_beat_sent = 0;
      cmd_pause_left = 0;
    end else begin
      if (accepted) begin
        serial = command_queue[0];
        if (cmd_beat_sent == 0) begin
          commands[serial].beat0_cycle = cycle;
          if (commands[serial].op == OP_INSTALL && !commands[serial].bad) begin
            install_key[commands[serial].index] = commands[serial].key;
            install_from[commands[serial].index] = cycle;
            add_possible(commands[serial].index, commands[serial].key, cycle, FOREVER);
          end
        end
        cmd_beat_sent++;
        if (cmd_beat_sent == commands[serial].beats) begin
          commands[serial].last_cycle = cycle;
          void'(command_queue.pop_front());
          command_wait_q.push_back(serial);
          cmd_beat_sent = 0;
        end else if (cmd_beat_sent == commands[serial].pause_beat) begin
          cmd_pause_left = commands[serial].pause_cycles;
        end
      end
      if (!cmd_valid || accepted) begin
        if (cmd_pause_left > 0) begin
          cmd_pause_left--;
          cmd_valid <= 1'b0;
        end else if (command_queue.size() > 0 && !scan_shifting) begin
          serial = command_queue[0];
          cmd_valid <= 1'b1;
          cmd_op <= (cmd_beat_sent == 0) ? commands[serial].op : 2'(cmd_beat_sent);
          cmd_index <= (cmd_beat_sent == 0) ? 16'(commands[serial].index) : 16'(~commands[serial].index);
          cmd_pin <= (cmd_beat_sent == 0) ? commands[serial].pin : !commands[serial].pin;
          cmd_data <= beat_data(serial, cmd_beat_sent);
          cmd_last <= (cmd_beat_sent == commands[serial].beats - 1);
        end else begin
          cmd_valid <= 1'b0;
        end
      end
    end
    cmd_rsp_ready <= (cmd_rsp_ready_pct >= 100) || ($urandom_range(99) < cmd_rsp_ready_pct);
  end

  // Check a command response in the strict runs
  function automatic void judge_command(int serial);
    int index;
    logic [2:0] status;
    index = commands[serial].index;
    status = commands[serial].status;
    if (commands[serial].bad) begin
      if (status != STATUS_BAD_COMMAND) begin
        fail($sformatf("bad beat sequence for 0x%04h answered %s", index, status_name(status)));
      end
      return;
    end
    if (!strict_status) begin
      return;
    end
    case (commands[serial].op)
      OP_INSTALL: begin
        if (!(status == STATUS_OK ||
              (status == STATUS_DRAM_ERROR && u_dram.error_since(commands[serial].beat0_cycle - 4000)))) begin
          fail($sformatf("INSTALL of 0x%04h answered %s", index, status_name(status)));
        end
      end
      OP_PIN, OP_UNPIN: begin
        if (!(status == STATUS_OK || (status == STATUS_NOT_PRESENT && pin_state[index] != 1))) begin
          fail($sformatf("PIN or UNPIN of 0x%04h (pinned %0d) answered %s", index, pin_state[index], status_name(status)));
        end
      end
      OP_EVICT: begin
        if (!(status == STATUS_OK || (status == STATUS_NOT_PRESENT && pin_state[index] != 1) ||
              (status == STATUS_DRAM_ERROR && u_dram.error_since(commands[serial].beat0_cycle - 4000)))) begin
          fail($sformatf("EVICT of 0x%04h (pinned %0d) answered %s", index, pin_state[index], status_name(status)));
        end
      end
    endcase
  endfunction

  // Take command responses in order and update the scoreboard
  always @(posedge clk) begin
    if (engine_rst_n && cmd_rsp_valid && cmd_rsp_ready && !scan_shifting) begin
      int serial;
      int index;
      logic [511:0] key;
      if (command_wait_q.size() == 0) begin
        fail("command response with no command outstanding");
      end else begin
        serial = command_wait_q.pop_front();
        index = commands[serial].index;
        commands[serial].status = cmd_rsp_status;
        commands[serial].rsp_cycle = cycle;
        commands[serial].done = 1'b1;
        if (!commands[serial].bad) begin
          case (commands[serial].op)
            OP_INSTALL: begin
              close_possible(index, cycle);
              if (install_key.exists(index)) begin
                install_key.delete(index);
              end
              if (cmd_rsp_status == STATUS_OK) begin
                set_value(index, commands[serial].key, 1'b1, cycle);
                pin_state[index] = commands[serial].pin;
              end else if (cmd_rsp_status == STATUS_DRAM_ERROR && last_retire_failed(index)) begin
                set_value(index, key, dram_value(index, key), cycle);
                pin_state[index] = 0;
              end
            end
            OP_PIN: begin
              pin_state[index] = (cmd_rsp_status == STATUS_OK) ? 1 : 0;
            end
            OP_UNPIN, OP_EVICT: begin
              if (cmd_rsp_status inside {STATUS_OK, STATUS_NOT_PRESENT, STATUS_DRAM_ERROR}) begin
                pin_state[index] = 0;
              end
            end
          endcase
        end
        judge_command(serial);
      end
    end
  end

  // The retire write of an index was the last write job for it and failed
  function automatic bit last_retire_failed(int index);
    for (int job = u_dram.job_count; job > 0; job--) begin
      if (u_dram.job_index.exists(job) && u_dram.job_index[job] == index) begin
        return u_dram.job_kind[job] == JOB_RETIRE && u_dram.job_resp[job][1];
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_all_commands(input int timeout = 50000);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || command_wait_q.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d commands still unanswered after %0d cycles",
                       command_queue.size() + command_wait_q.size(), timeout));
        return;
      end
    end
  endtask

  // Register access
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF);
    bit done;
    u_cfg.write(addr, data, strb, resp, done);
    if (!done) begin
      resp = 2'bxx;
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit done;
    u_cfg.read(addr, data, resp, done);
    if (!done) begin
      resp = 2'bxx;
    end
  endtask

  task automatic reg_set(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    reg_write(addr, data, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("write of 0x%08h to register 0x%03h answered %b", data, addr, resp));
    end
  endtask

  task automatic reg_get(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    reg_read(addr, data, resp);
    if (resp !== RESP_OKAY) begin
      fail($sformatf("read of register 0x%03h answered %b", addr, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    reg_get(addr, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                    what, addr, data, expected, mask));
  endtask

  // Clear walks, scan lock and scan-used flag as the ports show them
  // Walk cycle 0 is the cycle after the last edge with the engine reset low.
  // A power-on walk writes the key SRAM rows in cycles 0 to 255, and the edge
  // that ends cycle 255 ends it and sets INIT_DONE. Every key SRAM then reads
  // once in the read cycle (cycle 256, the first after the walk), and the
  // lock clears at the edge that ends it, one edge after the walk.
  localparam int POR_WALK_CYCLES = 256;
  localparam int POR_LOCK_CYCLES = POR_WALK_CYCLES + 1;
  localparam int TAG_WALK_CYCLES = 64;
  localparam int SCAN_QUIET_CYCLES = 8;

  int     walk_cycle = -1;
  int     walk_length = 0;
  bit     por_walk_pending = 1'b0;
  int     cycles_after_por_walk = 0;
  bit     lock_known = 1'b0;
  bit     lock_model = 1'b0;
  int     lock_age = 0;
  bit     key_input_since_por = 1'b0;
  bit     scan_used_model = 1'b0;
  bit     tester_rule_check = 1'b1;

  assign scan_shifting = scan_en && !(lock_known && lock_model);

  always @(posedge clk) begin
    bit key_input;
    bit walk_ends;
    bit lock_next;
    key_input = ikey_valid || cmd_valid || dram_rvalid;
    walk_ends = engine_rst_n && walk_cycle >= 0 && walk_cycle == walk_length - 1;

    // No port accepts during a clear walk, and the engine starts no DRAM transfer
    if (engine_rst_n && walk_cycle >= 0 && !scan_shifting &&
        (xts_req_ready || cmd_ready || xts_rsp_valid || cmd_rsp_valid || dram_awvalid || dram_wvalid || dram_arvalid)) begin
      fail($sformatf("in cycle %0d of the %0d-cycle clear walk: xts_req_ready %b, cmd_ready %b, xts_rsp_valid %b, cmd_rsp_valid %b, dram_awvalid %b, dram_wvalid %b, dram_arvalid %b",
                     walk_cycle, walk_length, xts_req_ready, cmd_ready, xts_rsp_valid, cmd_rsp_valid, dram_awvalid,
                     dram_wvalid, dram_arvalid));
    end

    // Tester rule behind the multicycle on the lock's paths: scan_en stays low
    // from the rise of rst_por_n until 8 cycles after the lock clears
    if (tester_rule_check && rst_por_n && scan_en &&
        (por_walk_pending || (cycles_after_por_walk >= 1 && cycles_after_por_walk <= 1 + SCAN_QUIET_CYCLES))) begin
      fail($sformatf("scan_en high %s, where the tester holds it low",
                     por_walk_pending ? $sformatf("in cycle %0d of the power-on walk", walk_cycle)
                     : (cycles_after_por_walk == 1) ? "in the read cycle after the power-on walk"
                     : $sformatf("in cycle %0d after the lock cleared", cycles_after_por_walk - 1)));
    end

    // Every scan_out is low while the lock is set. The clk_cfg copy that masks
    // chain 15 can take two more clk edges to follow.
    if (lock_known && lock_model && (scan_out[14:0] != '0 || (lock_age >= 3 && scan_out[15]))) begin
      fail($sformatf("scan_out 0x%04h with the scan lock set", scan_out));
    end

    // Scan lock and scan-used flag. The lock clears at the edge that ends
    // the read cycle, the first cycle after the power-on walk.
    lock_next = lock_model;
    if (!rst_por_n) begin
      lock_next = 1'b1;
      key_input_since_por <= 1'b0;
      scan_used_model <= 1'b0;
    end else begin
      if (key_input) begin
        lock_next = 1'b1;
        key_input_since_por <= 1'b1;
      end else if (cycles_after_por_walk == 1 && !key_input_since_por) begin
        lock_next = 1'b0;
      end
      if (scan_en && lock_known && !lock_model) begin
        scan_used_model <= 1'b1;
      end
    end
    if (!rst_por_n) begin
      lock_known <= 1'b1;
    end
    lock_age <= (lock_next && lock_known) ? lock_age + 1 : 0;
    lock_model <= lock_next;

    // Clear walks: 256 cycles after rst_por_n, restarted by any engine reset
    // edge while pending, else 64 cycles after rst_n
    if (!engine_rst_n) begin
      walk_cycle <= 0;
      walk_length <= (!rst_por_n || por_walk_pending) ? POR_WALK_CYCLES : TAG_WALK_CYCLES;
      if (!rst_por_n) begin
        por_walk_pending <= 1'b1;
        cycles_after_por_walk <= 0;
      end
    end else if (walk_cycle >= 0) begin
      if (walk_ends) begin
        walk_cycle <= -1;
        if (por_walk_pending) begin
          por_walk_pending <= 1'b0;
          cycles_after_por_walk <= 1;
        end
      end else begin
        walk_cycle <= walk_cycle + 1;
      end
    end
    if (rst_por_n && cycles_after_por_walk > 0 && cycles_after_por_walk < 1000000 &&
        !(walk_ends && por_walk_pending)) begin
      cycles_after_por_walk <= cycles_after_por_walk + 1;
    end
  end

  // Cycle flags for the power-on clear checkers
  // The cycle after rst_por_n rises is checked, and each one after it until
  // a lock input or a shift shows at the ports, that cycle included.
  bit por_low_sampled = 1'b0;
  bit clear_window = 1'b0;

  always @(posedge clk) begin
    por_low_sampled <= !rst_por_n;
  end

  always @(negedge clk) begin
    bit first;
    first = rst_por_n && por_low_sampled;
    if (first) begin
      clear_window = 1'b1;
    end else if (!rst_por_n) begin
      clear_window = 1'b0;
    end
    kse_tb_clear_pkg::cleared_cycle = first;
    kse_tb_clear_pkg::quiet_cycle = clear_window;
    kse_tb_clear_pkg::reset_first_edge = !rst_por_n && !por_low_sampled;
    kse_tb_clear_pkg::shifting = scan_shifting;
    if (ikey_valid || cmd_valid || dram_rvalid || scan_shifting) begin
      clear_window = 1'b0;
    end
  end

  // xts_rsp_key reads zero from the second edge of rst_por_n until the next
  // response. A shift on a netlist moves chain data through it, so a shift
  // ends the check too.
  int por_low_edges = 0;
  bit rsp_key_window = 1'b0;

  always @(posedge clk) begin
    por_low_edges = rst_por_n ? 0 : por_low_edges + 1;
    if (por_low_edges == 2) begin
      rsp_key_window = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (xts_rsp_valid || scan_shifting) begin
      rsp_key_window = 1'b0;
    end else if (rsp_key_window && xts_rsp_key != '0) begin
      fail($sformatf("xts_rsp_key reads %s from the second edge of rst_por_n, before any response",
                     key_text(xts_rsp_key)));
      rsp_key_window = 1'b0;
    end
  end

  // Ask the SRAM models for their contents at the next edge
  task automatic query_srams(output int key_rows, output logic [127:0] key_digest, output int tag_rows);
    kse_sram_fault_pkg::start_query();
    @(posedge clk);
    #(DRIVE_DELAY);
    if (kse_sram_fault_pkg::key_answers != 4 || kse_sram_fault_pkg::tag_answers != 4) begin
      fail($sformatf("SRAM contents query answered by %0d key and %0d tag models, not 4 each",
                     kse_sram_fault_pkg::key_answers, kse_sram_fault_pkg::tag_answers));
    end
    key_rows = int'(kse_sram_fault_pkg::key_rows_nonzero);
    key_digest = kse_sram_fault_pkg::key_digest;
    tag_rows = int'(kse_sram_fault_pkg::tag_rows_nonzero);
  endtask

  // Resets and bring-up
  logic [39:0] table_base;
  logic [255:0] internal_key;
  bit          ikey_pulse;
  realtime     reset_release_time;

  task automatic drive_idle();
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_por_n = 1'b0;
    stray_rvalid = 1'b0;
    xts_req_valid = 1'b0;
    xts_req_index = '0;
    xts_req_tag = '0;
    xts_rsp_ready = 1'b1;
    cmd_valid = 1'b0;
    cmd_op = '0;
    cmd_index = '0;
    cmd_pin = 1'b0;
    cmd_data = '0;
    cmd_last = 1'b0;
    cmd_rsp_ready = 1'b1;
    ikey_valid = 1'b0;
    ikey_key = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // Present the internal key after a core reset, held or as a one-cycle pulse
  task automatic present_key();
    ikey_key = internal_key;
    if (ikey_pulse) begin
      ikey_valid = 1'b0;
      fork
        begin
          int delay;
          delay = $urandom_range(70, 1);
          repeat (delay) @(posedge clk);
          #(DRIVE_DELAY);
          ikey_valid = 1'b1;
          @(posedge clk);
          #(DRIVE_DELAY);
          ikey_valid = 1'b0;
          ikey_key = ~internal_key;
        end
      join_none
    end else begin
      ikey_valid = 1'b1;
    end
  endtask

  // Note a power-on reset: cached keys are lost and the held key and the nonce counter cleared
  function automatic void por_taken();
    values_from_dram(cycle);
    held_ikey_known = 1'b0;
    nonce_next = '0;
    nonce_known = 1'b1;
  endfunction

  // Note a key change, which restarts the nonces at 0
  function automatic void key_taken();
    if (!held_ikey_known || held_ikey != internal_key) begin
      nonce_next = '0;
      nonce_known = 1'b1;
    end
    held_ikey = internal_key;
    held_ikey_known = 1'b1;
  endfunction

  // Hold rst_n low for a number of clk cycles from the next edge
  task automatic core_reset(input int length, input bit with_key = 1'b1);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    ikey_valid = 1'b0;
    @(posedge clk);
    drop_in_flight();
    repeat (length - 1) @(posedge clk);
    values_from_dram(cycle);
    if (with_key) begin
      key_taken();
    end
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    if (with_key) begin
      present_key();
    end
  endtask

  // Present the internal key as a one-cycle pulse in the first cycle after the power-on walk
  task automatic pulse_key_after_walk();
    ikey_key = internal_key;
    ikey_valid = 1'b0;
    fork
      begin
        do begin
          @(posedge clk);
          #(DRIVE_DELAY);
        end while (cycles_after_por_walk != 1);
        ikey_valid = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        ikey_valid = 1'b0;
        ikey_key = ~internal_key;
      end
    join_none
  endtask

  // Hold rst_por_n low for a number of clk cycles from the next edge, with rst_n
  // and rst_cfg_n over the same cycles when asked. The key is then presented
  // not at all (0), held from the release (1), or as a pulse in the first
  // cycle after the walk (2).
  task automatic por_reset(input int length, input bit with_core = 1'b0, input bit with_cfg = 1'b0,
                           input int key_mode = 1);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_por_n = 1'b0;
    if (with_core) rst_n = 1'b0;
    if (with_cfg) rst_cfg_n = 1'b0;
    ikey_valid = 1'b0;
    @(posedge clk);
    drop_in_flight();
    repeat (length - 1) @(posedge clk);
    por_taken();
    if (key_mode != 0) begin
      key_taken();
    end
    #(DRIVE_DELAY);
    rst_por_n = 1'b1;
    if (with_core) rst_n = 1'b1;
    if (with_cfg) rst_cfg_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    reset_release_time = $realtime;
    if (key_mode == 1) begin
      ikey_pulse = 1'b0;
      present_key();
    end else if (key_mode == 2) begin
      pulse_key_after_walk();
    end
  endtask

  // Hold rst_cfg_n low for a number of clk_cfg cycles from the next clk_cfg edge
  task automatic cfg_reset(input int length);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b0;
    repeat (length) @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
  endtask

  task automatic both_reset(input int length);
    @(posedge clk_cfg);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    ikey_valid = 1'b0;
    @(posedge clk);
    drop_in_flight();
    @(posedge clk_cfg);
    repeat (length - 1) @(posedge clk_cfg);
    values_from_dram(cycle);
    key_taken();
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
    reset_release_time = $realtime;
    present_key();
  endtask

  // Program the table, enable the engine and wait until it takes requests
  task automatic enable_engine();
    logic [31:0] status;
    int waited;
    u_dram.table_base = table_base;
    reg_set(REG_TABLE_BASE_LO, table_base[31:0]);
    reg_set(REG_TABLE_BASE_HI, {24'h0, table_base[39:32]});
    reg_set(REG_CTRL, 32'h1);
    waited = 0;
    do begin
      reg_get(REG_STATUS, status);
      waited++;
    end while ((status[1:0] != 2'b11) && waited < 200);
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS stays 0x%08h: KEY_READY and INIT_DONE never set", status));
    end
    waited = 0;
    while (!xts_req_ready || !cmd_ready) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("xts_req_ready or cmd_ready low with the engine enabled and idle");
        break;
      end
    end
  endtask

  // Start from power-up: both resets, key, table, enable
  task automatic power_up(input logic [255:0] key, input logic [39:0] base);
    internal_key = key;
    table_base = base;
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
    enable_engine();
  endtask

  // Request helpers
  task automatic request(input int index, output int serial);
    xts_issue(index, serial);
    xts_wait(serial);
  endtask

  // Request an index and check the status, and the scoreboard's key when OK
  task automatic request_expect(input int index, input logic [2:0] status, input string what,
                                output int serial);
    logic [511:0] key;
    request(index, serial);
    if (!requests[serial].done) begin
      return;
    end
    void'(current_value(index, key));
    if (status == STATUS_OK) begin
      check(requests[serial].status == STATUS_OK && requests[serial].key == key,
            $sformatf("%s: 0x%04h answered %s, expected OK with its key (latency %0d)", what, index,
                      status_name(requests[serial].status), latency(serial)));
    end else begin
      check(requests[serial].status == status,
            $sformatf("%s: 0x%04h answered %s, expected %s", what, index,
                      status_name(requests[serial].status), status_name(status)));
    end
  endtask

  // Check that an index hits: OK, its key and hit latency
  task automatic expect_hit(input int index, input string what);
    int serial;
    logic [511:0] key;
    request(index, serial);
    if (!requests[serial].done) begin
      return;
    end
    void'(current_value(index, key));
    check(requests[serial].status == STATUS_OK && requests[serial].key == key && latency(serial) <= HIT_LATENCY_LIMIT,
          $sformatf("%s: 0x%04h hits (%s, latency %0d)", what, index, status_name(requests[serial].status),
                    latency(serial)));
  endtask

  task automatic expect_key(input int index, input string what);
    int serial;
    logic [511:0] key;
    request(index, serial);
    if (!requests[serial].done) begin
      return;
    end
    void'(current_value(index, key));
    check(requests[serial].status == STATUS_OK && requests[serial].key == key,
          $sformatf("%s: 0x%04h returns its key (%s, latency %0d)", what, index, status_name(requests[serial].status),
                    latency(serial)));
  endtask

  task automatic expect_miss_ok(input int index, input string what);
    int serial;
    logic [511:0] key;
    request(index, serial);
    if (!requests[serial].done) begin
      return;
    end
    void'(current_value(index, key));
    check(requests[serial].status == STATUS_OK && requests[serial].key == key && latency(serial) > HIT_LATENCY_LIMIT,
          $sformatf("%s: 0x%04h misses and reloads its key (%s, latency %0d)", what, index,
                    status_name(requests[serial].status), latency(serial)));
  endtask

  task automatic expect_command(input logic [1:0] op, input int index, input logic [2:0] expected,
                                input string what);
    logic [2:0] status;
    command(op, index, status);
    check(status === expected, $sformatf("%s: command %0d on 0x%04h answered %s, expected %s", what, op, index,
                                         status_name(status), status_name(expected)));
  endtask

  task automatic expect_install(input int index, input logic [511:0] key, input bit pin, input string what);
    logic [2:0] status;
    install(index, key, pin, status);
    check(status === STATUS_OK, $sformatf("%s: INSTALL of 0x%04h answered %s", what, index, status_name(status)));
  endtask

  // Put a key into DRAM only: install it, then evict it with a spill
  task automatic seal_in_dram(input int index, input logic [511:0] key);
    logic [2:0] status;
    install(index, key, 1'b0, status);
    if (status !== STATUS_OK) begin
      fail($sformatf("setup INSTALL of 0x%04h answered %s", index, status_name(status)));
    end
    command(OP_EVICT, index, status);
    if (status !== STATUS_OK) begin
      fail($sformatf("setup EVICT of 0x%04h answered %s", index, status_name(status)));
    end
  endtask

  task automatic wait_until_idle(input int timeout = 20000);
    wait_all_requests(timeout);
    wait_all_commands(timeout);
  endtask

  // Count the reads of each entry at the address of its first burst
  int entry_reads [int];

  always @(posedge clk) begin
    if (engine_rst_n && dram_arvalid && dram_arready) begin
      int index;
      index = u_dram.address_index(dram_araddr);
      if (index >= 0 && u_dram.address_beat(dram_araddr) == 0) begin
        entry_reads[index] = reads_of(index) + 1;
      end
    end
  end

  function automatic int reads_of(int index);
    return entry_reads.exists(index) ? entry_reads[index] : 0;
  endfunction

  // Wait for a DRAM counter to pass a value
  task automatic wait_b_count(input int count, input int timeout = 5000);
    int waited;
    waited = 0;
    while (u_dram.b_count < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (u_dram.b_count < count) begin
      fail($sformatf("DRAM write response %0d never came", count));
    end
  endtask

  // Wait until the model holds a complete write burst whose response is held back
  task automatic wait_write_held(input int index, input int timeout = 5000);
    int waited;
    waited = 0;
    while (!(u_dram.b_q.size() > 0 && (index < 0 || u_dram.job_index[u_dram.b_q[0].job] == index)) &&
           waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("no write of index %0d reached the DRAM model", index));
    end
  endtask

  task automatic wait_reads_started(input int count, input int timeout = 5000);
    int waited;
    waited = 0;
    while (u_dram.ar_count < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (u_dram.ar_count < count) begin
      fail($sformatf("DRAM read %0d never started", count));
    end
  endtask

  function automatic void dram_always_ready();
    u_dram.aw_ready_pct = 100;
    u_dram.w_ready_pct = 100;
    u_dram.ar_ready_pct = 100;
    u_dram.b_latency_min = 0;
    u_dram.b_latency_max = 0;
    u_dram.r_latency_min = 0;
    u_dram.r_latency_max = 0;
    u_dram.r_gap_pct = 0;
    u_dram.read_error_pct = 0;
    u_dram.write_error_pct = 0;
  endfunction

  function automatic void dram_random(int ready_pct, int latency_max, int gap_pct);
    u_dram.aw_ready_pct = ready_pct;
    u_dram.w_ready_pct = ready_pct;
    u_dram.ar_ready_pct = ready_pct;
    u_dram.b_latency_min = 0;
    u_dram.b_latency_max = latency_max;
    u_dram.r_latency_min = 0;
    u_dram.r_latency_max = latency_max;
    u_dram.r_gap_pct = gap_pct;
  endfunction

  // Index with a given set and upper part
  function automatic int index_of(int set, int upper);
    return ((upper & 16'h3FF) << 6) | (set & 6'h3F);
  endfunction

  // Write index of the last sealed write job
  function automatic int last_spill_index();
    for (int job = u_dram.job_count; job > 0; job--) begin
      if (u_dram.job_kind[job] == JOB_SEALED) begin
        return u_dram.job_index[job];
      end
    end
    return -1;
  endfunction

  function automatic int sealed_jobs_of(int index);
    int count;
    count = 0;
    for (int job = 1; job <= u_dram.job_count; job++) begin
      if (u_dram.job_kind[job] == JOB_SEALED && u_dram.job_index[job] == index) begin
        count++;
      end
    end
    return count;
  endfunction

  // Finish the run
  task automatic finish_run();
    wait_cycles(20);
    $display("power-on clear checkers: %0d bound, %0d register cycles checked, %0d nonzero",
             kse_tb_clear_pkg::bound, kse_tb_clear_pkg::checks, kse_tb_clear_pkg::failures);
    fail_count += u_dram.protocol_errors + u_cfg.errors + kse_tb_clear_pkg::failures;
    if (fail_count == 0) begin
      $display("%0d checks passed", check_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in %0d checks", fail_count, check_count);
    end
    $finish;
  endtask
