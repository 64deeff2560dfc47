// Tag pipeline and XTS port

module kse_lookup
  import kse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         por_clear,
  input  logic         init_done,
  input  logic         port_open_next,

  input  logic         xts_req_valid,
  output logic         xts_req_ready,
  input  logic [15:0]  xts_req_index,
  input  logic [7:0]   xts_req_tag,
  output logic         xts_rsp_valid,
  input  logic         xts_rsp_ready,
  output logic [7:0]   xts_rsp_tag,
  output logic [2:0]   xts_rsp_status,
  output logic [511:0] xts_rsp_key,

  output logic         tag_read,
  output logic [3:0]   tag_write,
  output logic [5:0]   tag_set,
  output logic [15:0]  tag_index,
  output logic [2:0]   tag_state,
  output logic         tag_capture,
  output logic [15:0]  tag_compare_index,
  output logic [5:0]   tag_compare_set,
  input  logic [3:0]   s3_match,
  input  logic [3:0]   s3_valid,
  input  logic [3:0]   s3_dirty,
  input  logic [3:0]   s3_index_bad,
  input  logic [3:0]   s3_state_bad,
  input  logic [3:0][15:0] s3_way_index,
  output logic [5:0]   s3_set,
  output logic [15:0]  s3_index,
  input  logic         s3_all_pinned,
  input  logic [3:0]   s3_victim,
  input  logic         s3_victim_found,
  output logic         touch_valid,
  output logic [3:0]   touch_way,
  output logic         pin_valid,
  output logic [3:0]   pin_ways,
  output logic         pin_value,

  output logic         key_read,
  output logic [3:0]   key_write,
  output logic [7:0]   key_address,
  output logic [127:0] key_write_data,
  output logic         key_capture,
  output logic         key_capture_read,
  input  logic [511:0] s5_key,
  input  logic [511:0] fill_data,
  input  logic [511:0] install_data,
  output logic         spill_capture,

  input  logic         engine_valid,
  input  logic [2:0]   engine_kind,
  input  logic [5:0]   engine_set,
  input  logic [3:0]   engine_way,
  input  logic [7:0]   engine_tag,
  input  logic [2:0]   engine_status,
  input  logic         engine_read_key,
  input  logic [1:0]   engine_stripe,
  input  logic         engine_from_cmd,
  input  logic [15:0]  engine_index,
  input  logic [2:0]   engine_state,
  input  logic         engine_pin_write,
  input  logic         engine_pin_value,
  output logic         engine_grant,
  output logic         engine_tag_passed,

  input  logic         command_valid,
  input  logic [1:0]   command_code,
  input  logic [15:0]  command_index,
  input  logic         command_waiting,
  output logic         command_grant,
  output logic         command_result_valid,
  output logic         command_result_wait,
  output logic         command_result_accepted,
  output logic [2:0]   command_result_status,

  input  logic [3:0]   entry_held,
  input  logic         entry_index_match,
  input  logic         entry_failed,
  input  logic [2:0]   entry_fail_status,
  input  logic [7:0]   entry_match_id,
  input  logic         entry_victim_match,
  input  logic         entry_full,
  input  logic         spill_pending,
  input  logic         waiter_free,
  output logic         alloc_valid,
  output logic [1:0]   alloc_kind,
  output logic [3:0]   alloc_way,
  output logic         alloc_victim_valid,
  output logic         alloc_victim_dirty,
  output logic [15:0]  alloc_victim_index,
  output logic         alloc_order,
  output logic         merge_valid,
  output logic [7:0]   merge_id,
  output logic [7:0]   waiter_tag,

  output logic         event_hit,
  output logic         event_miss,
  output logic         error_parity,
  output logic [5:0]   parity_set,
  output logic         error_pinned_set
);

  localparam logic [2:0] KIND_REQUEST    = 3'd0;
  localparam logic [2:0] KIND_COMMAND    = 3'd1;
  localparam logic [2:0] KIND_ANSWER     = 3'd2;
  localparam logic [2:0] KIND_KEY_WRITE  = 3'd3;
  localparam logic [2:0] KIND_TAG_WRITE  = 3'd4;
  localparam logic [2:0] KIND_SPILL_READ = 3'd5;

  localparam logic [1:0] ENTRY_MISS    = 2'd0;
  localparam logic [1:0] ENTRY_INSTALL = 2'd1;
  localparam logic [1:0] ENTRY_EVICT   = 2'd2;

  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] index;
    logic [7:0]  tag;
    logic [5:0]  set;
    logic [3:0]  way;
    logic [2:0]  status;
    logic        read_key;
    logic [1:0]  stripe;
    logic        from_cmd;
    logic        notify;
    logic        pin_write;
    logic        pin_value;
    logic [1:0]  code;
    logic        from_queue;
    logic        squash;
  } op_t;

  op_t         grant_op;
  logic        grant_valid;
  logic [15:0] grant_tag_index;
  logic [2:0]  grant_tag_state;
  logic        s2_valid_q;
  op_t         s2_q;
  logic        s3_valid_q;
  op_t         s3_q;
  logic        stall;
  logic        advance;

  // Request register and skid slot
  logic        request_valid_q;
  logic [15:0] request_index_q;
  logic [7:0]  request_tag_q;
  logic        skid_valid_q;
  logic [15:0] skid_index_q;
  logic [7:0]  skid_tag_q;
  logic        request_ready_q;
  logic        request_grant;
  logic        request_take;
  logic        request_free;
  logic        skid_valid_next;

  // Replay queue
  logic [15:0] queue_index_q [4];
  logic [7:0]  queue_tag_q [4];
  logic [1:0]  queue_head_q;
  logic [2:0]  queue_count_q;
  logic [2:0]  queue_count_next;
  logic [2:0]  queue_issued_q;
  logic [1:0]  queue_issue_slot;
  logic        queue_ready;
  logic        queue_grant;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_rewind;

  // Parity repair
  logic        repair_valid_q;
  logic [5:0]  repair_set_q;
  logic [3:0]  repair_ways_q;
  logic        repair_grant;
  logic        repair_load;

  // Response path
  logic        s4_valid_q;
  logic        s4_spill_q;
  logic        s4_read_q;
  logic [7:0]  s4_tag_q;
  logic [2:0]  s4_status_q;
  logic        s5_valid_q;
  logic        s5_spill_q;
  logic [7:0]  s5_tag_q;
  logic [2:0]  s5_status_q;
  logic        rsp_valid_q;
  logic [7:0]  rsp_tag_q;
  logic [2:0]  rsp_status_q;
  logic [511:0] rsp_key_q;
  logic        buffer_valid_q [2];
  logic [7:0]  buffer_tag_q [2];
  logic [2:0]  buffer_status_q [2];
  logic [1:0][511:0] buffer_key;
  logic        buffer_read_q;
  logic        buffer_write_q;
  logic [1:0]  buffer_count;
  logic [2:0]  credit_used;
  logic        credit_ok;

  // S3 decision
  logic        s3_tag_op;
  logic        s3_needs_credit;
  logic [3:0]  bad_way;
  logic [3:0]  good_way;
  logic [3:0]  hit_way;
  logic        hit;
  logic        suspect;
  logic        request_op;
  logic        command_op;
  logic        respond_hit;
  logic        respond_parity;
  logic        respond_failed;
  logic        respond_pinned;
  logic        request_merge;
  logic        request_alloc;
  logic        request_replay;
  logic        request_squashed;
  logic        command_wait;
  logic [3:0]  way_claimed;
  logic        index_claimed;
  logic        alloc_held;
  logic        wait_entry_q;
  logic        wait_way_q;
  logic        wait_spill_q;
  logic        command_done;
  logic        command_alloc;
  logic [2:0]  command_status;
  logic        command_pinned;
  logic        respond;
  logic [2:0]  respond_status;
  logic        respond_read;
  logic [3:0]  access_way;
  logic [1:0]  access_way_number;
  logic        spill_read;
  logic [15:0] victim_index;
  logic        victim_valid;
  logic        victim_dirty;

  // Arbitrate S1: repairs, fills and answers, commands, replays, new requests
  assign advance = ~stall;
  assign queue_issue_slot = queue_head_q + queue_issued_q[1:0];
  assign queue_ready = queue_issued_q < queue_count_q;

  always_comb begin
    grant_op = '0;
    grant_valid = 1'b0;
    grant_tag_index = 16'd0;
    grant_tag_state = TAG_INVALID;
    repair_grant = 1'b0;
    engine_grant = 1'b0;
    command_grant = 1'b0;
    queue_grant = 1'b0;
    request_grant = 1'b0;
    if (advance & init_done) begin
      if (repair_valid_q) begin
        repair_grant = 1'b1;
        grant_valid = 1'b1;
        grant_op.kind = KIND_TAG_WRITE;
        grant_op.set = repair_set_q;
        grant_op.way = repair_ways_q;
        grant_op.pin_write = 1'b1;
      end else if (engine_valid) begin
        engine_grant = 1'b1;
        grant_valid = 1'b1;
        grant_op.kind = engine_kind;
        grant_op.set = engine_set;
        grant_op.way = engine_way;
        grant_op.tag = engine_tag;
        grant_op.status = engine_status;
        grant_op.read_key = engine_read_key;
        grant_op.stripe = engine_stripe;
        grant_op.from_cmd = engine_from_cmd;
        grant_op.notify = 1'b1;
        grant_op.pin_write = engine_pin_write;
        grant_op.pin_value = engine_pin_value;
        grant_tag_index = engine_index;
        grant_tag_state = engine_state;
      end else if (command_valid) begin
        command_grant = 1'b1;
        grant_valid = 1'b1;
        grant_op.kind = KIND_COMMAND;
        grant_op.index = command_index;
        grant_op.set = command_index[5:0];
        grant_op.code = command_code;
      end else if (queue_ready) begin
        queue_grant = 1'b1;
        grant_valid = 1'b1;
        grant_op.kind = KIND_REQUEST;
        grant_op.index = queue_index_q[queue_issue_slot];
        grant_op.set = queue_index_q[queue_issue_slot][5:0];
        grant_op.tag = queue_tag_q[queue_issue_slot];
        grant_op.from_queue = 1'b1;
      end else if (request_valid_q & (queue_count_q == 3'd0)) begin
        request_grant = 1'b1;
        grant_valid = 1'b1;
        grant_op.kind = KIND_REQUEST;
        grant_op.index = request_index_q;
        grant_op.set = request_index_q[5:0];
        grant_op.tag = request_tag_q;
      end
    end
  end

  // Accept new requests
  // The ready comes from a flop, so a request can arrive in the cycle after
  // the request register filled. The skid slot takes it, and the ready falls
  // while the skid slot is full or a replay is queued.
  // Hold the ready low in the first cycle of a core reset as well, because
  // the flop clears only at the first edge that samples rst_n low.
  assign xts_req_ready = request_ready_q & rst_n;
  assign request_take = xts_req_valid & request_ready_q;
  assign request_free = ~request_valid_q | request_grant;
  assign skid_valid_next = request_free ? skid_valid_q & request_take : skid_valid_q | request_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      request_ready_q <= 1'b0;
    end else begin
      if (request_free) begin
        request_valid_q <= skid_valid_q | request_take;
      end
      skid_valid_q <= skid_valid_next;
      request_ready_q <= port_open_next & (queue_count_next == 3'd0) & ~skid_valid_next;
    end
  end

  // Load the request register from the skid slot first
  always_ff @(posedge clk) begin
    if (request_free & skid_valid_q) begin
      request_index_q <= skid_index_q;
      request_tag_q <= skid_tag_q;
    end else if (request_free & request_take) begin
      request_index_q <= xts_req_index;
      request_tag_q <= xts_req_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take & (skid_valid_q | ~request_free)) begin
      skid_index_q <= xts_req_index;
      skid_tag_q <= xts_req_tag;
    end
  end

  // Drive the tag SRAMs, reading the S2 set again while stalled
  assign tag_read = stall ? s2_valid_q & ((s2_q.kind == KIND_REQUEST) | (s2_q.kind == KIND_COMMAND))
                          : grant_valid & ((grant_op.kind == KIND_REQUEST) | (grant_op.kind == KIND_COMMAND));
  assign tag_write = (grant_valid & (grant_op.kind == KIND_TAG_WRITE)) ? grant_op.way : 4'b0000;
  assign tag_set = stall ? s2_q.set : grant_op.set;
  assign tag_index = grant_tag_index;
  assign tag_state = grant_tag_state;
  assign tag_capture = advance;
  assign tag_compare_index = s2_q.index;
  assign tag_compare_set = s2_q.set;

  // Advance S2 and S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else if (advance) begin
      s2_valid_q <= grant_valid;
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_q <= grant_op;
      s3_q <= s2_q;
      if (request_replay) begin
        s2_q.squash <= 1'b1;
        s3_q.squash <= 1'b1;
      end
    end
  end

  // Stall S1 to S3 when the response path is full
  // S4, S5, S6 and the two-entry buffer can hold four keys. A read is issued
  // only while at most three are held, so S5 never has to hold with S4 full.
  assign credit_used = {2'b00, s4_valid_q} + {2'b00, s5_valid_q} + {2'b00, rsp_valid_q} + {1'b0, buffer_count};
  assign credit_ok = credit_used <= 3'd3;
  assign s3_needs_credit = (s3_q.kind == KIND_REQUEST) | (s3_q.kind == KIND_ANSWER) | (s3_q.kind == KIND_SPILL_READ);
  assign stall = s3_valid_q & s3_needs_credit & ~credit_ok;

  // Check the ways of the S3 set
  assign s3_set = s3_q.set;
  assign s3_index = s3_q.index;
  assign s3_tag_op = s3_valid_q & ((s3_q.kind == KIND_REQUEST) | (s3_q.kind == KIND_COMMAND));
  assign request_op = s3_valid_q & (s3_q.kind == KIND_REQUEST) & ~s3_q.squash;
  assign request_squashed = s3_valid_q & (s3_q.kind == KIND_REQUEST) & s3_q.squash;
  assign command_op = s3_valid_q & (s3_q.kind == KIND_COMMAND);
  assign bad_way = (s3_index_bad | s3_state_bad) & ~entry_held;
  assign good_way = s3_valid & ~s3_index_bad & ~s3_state_bad & ~entry_held;
  assign hit_way = good_way & s3_match;
  assign hit = |hit_way;
  assign suspect = |(bad_way & (s3_index_bad | s3_match));

  always_comb begin
    victim_index = 16'd0;
    for (int way = 0; way < 4; way++) begin
      victim_index = victim_index | (s3_way_index[way] & {16{s3_victim[way]}});
    end
  end

  assign victim_valid = |(s3_victim & good_way);
  assign victim_dirty = |(s3_victim & good_way & s3_dirty);

  // Keep for a waiting command what it waits on
  // A request that would take it is replayed instead: a miss entry for the
  // command's index, a slot that holds the index as a victim, and, once the
  // command has waited for one, any miss entry, a way of its set or a dirty
  // victim. Otherwise the requests in S1 and S2 take each freed entry or way
  // before the command reaches S3 again, without bound.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_claimed[way] = s3_way_index[way] == command_index;
    end
  end

  assign index_claimed = (s3_index == command_index) | |(s3_victim & good_way & way_claimed);
  assign alloc_held = command_waiting & (index_claimed | wait_entry_q | (wait_way_q & (s3_set == command_index[5:0]))
                                         | (wait_spill_q & victim_dirty));

  // Record what the command waited for, until it acts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_entry_q <= 1'b0;
      wait_way_q <= 1'b0;
      wait_spill_q <= 1'b0;
    end else if (command_op) begin
      if (command_result_wait & ~command_wait) begin
        wait_entry_q <= wait_entry_q | entry_full;
        wait_way_q <= wait_way_q | (~hit & ~s3_victim_found);
        wait_spill_q <= wait_spill_q | (spill_pending & alloc_victim_dirty);
      end else if (~command_result_wait) begin
        wait_entry_q <= 1'b0;
        wait_way_q <= 1'b0;
        wait_spill_q <= 1'b0;
      end
    end
  end

  // Decide a request
  assign respond_hit = request_op & hit;
  assign respond_parity = request_op & ~hit & suspect;
  assign respond_failed = request_op & ~hit & ~suspect & entry_index_match & entry_failed;
  assign request_merge = request_op & ~hit & ~suspect & entry_index_match & ~entry_failed & waiter_free;
  assign respond_pinned = request_op & ~hit & ~suspect & ~entry_index_match & s3_all_pinned;
  assign request_alloc = request_op & ~hit & ~suspect & ~entry_index_match & ~s3_all_pinned
                         & s3_victim_found & ~entry_full & waiter_free & ~(victim_dirty & spill_pending)
                         & ~alloc_held;
  assign request_replay = advance & request_op & ~(respond_hit | respond_parity | respond_failed
                                                  | request_merge | respond_pinned | request_alloc);

  // Decide a command
  assign command_wait = entry_index_match | entry_victim_match;

  always_comb begin
    command_done = 1'b0;
    command_alloc = 1'b0;
    command_status = STATUS_OK;
    command_pinned = 1'b0;
    if (~command_wait) begin
      if (s3_q.code == OP_INSTALL) begin
        if (hit) begin
          command_alloc = ~entry_full;
        end else if (s3_all_pinned) begin
          command_done = 1'b1;
          command_status = STATUS_PINNED_SET;
          command_pinned = 1'b1;
        end else begin
          command_alloc = s3_victim_found & ~entry_full & ~(victim_dirty & spill_pending);
        end
      end else if (hit) begin
        command_done = s3_q.code != OP_EVICT;
        command_alloc = (s3_q.code == OP_EVICT) & ~entry_full & ~(|(hit_way & s3_dirty) & spill_pending);
      end else begin
        command_done = 1'b1;
        command_status = suspect ? STATUS_PARITY : STATUS_NOT_PRESENT;
      end
    end
  end

  assign command_result_valid = command_op;
  assign command_result_wait = ~command_done & ~command_alloc;
  assign command_result_accepted = command_alloc;
  assign command_result_status = command_status;

  // Allocate or merge in the miss table
  assign alloc_valid = advance & (request_alloc | (command_op & command_alloc));
  assign alloc_kind = command_op ? ((s3_q.code == OP_EVICT) ? ENTRY_EVICT : ENTRY_INSTALL) : ENTRY_MISS;
  assign alloc_way = (command_op & hit) ? hit_way : s3_victim;
  assign alloc_victim_valid = command_op ? ((s3_q.code == OP_EVICT) | (~hit & victim_valid)) : victim_valid;
  assign alloc_victim_dirty = command_op ? (hit ? ((s3_q.code == OP_EVICT) & |(hit_way & s3_dirty)) : victim_dirty)
                                         : victim_dirty;
  assign alloc_victim_index = (command_op & hit) ? s3_q.index : victim_index;
  assign alloc_order = entry_victim_match;
  assign merge_valid = advance & request_merge;
  assign merge_id = entry_match_id;
  assign waiter_tag = s3_q.tag;

  // Update PLRU and pinned bits
  assign touch_valid = advance & (respond_hit | request_alloc | (command_op & command_alloc & (s3_q.code == OP_INSTALL)));
  assign touch_way = hit ? hit_way : s3_victim;
  assign pin_valid = advance & s3_valid_q & (((s3_q.kind == KIND_TAG_WRITE) & s3_q.pin_write)
                                            | (command_op & ~command_wait & hit
                                               & ((s3_q.code == OP_PIN) | (s3_q.code == OP_UNPIN)))
                                            | (command_op & command_alloc & (s3_q.code == OP_EVICT)));
  assign pin_ways = (s3_q.kind == KIND_TAG_WRITE) ? s3_q.way : hit_way;
  assign pin_value = (s3_q.kind == KIND_TAG_WRITE) ? s3_q.pin_value : (s3_q.code == OP_PIN);
  assign engine_tag_passed = s3_valid_q & (s3_q.kind == KIND_TAG_WRITE) & s3_q.notify;

  // Repair a bad tag word
  assign repair_load = advance & s3_tag_op & ~request_squashed & (|bad_way) & ~repair_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_valid_q <= 1'b0;
    end else if (repair_load) begin
      repair_valid_q <= 1'b1;
    end else if (repair_grant) begin
      repair_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (repair_load) begin
      repair_set_q <= s3_q.set;
      repair_ways_q <= bad_way;
    end
  end

  // Report events
  assign event_hit = advance & respond_hit;
  assign event_miss = advance & (request_merge | request_alloc);
  assign error_parity = advance & s3_tag_op & ~request_squashed & (|bad_way);
  assign parity_set = s3_q.set;
  assign error_pinned_set = advance & (respond_pinned | (command_op & command_pinned));

  // Keep requests in order behind a replay
  // The requests behind a replayed one are squashed and replayed after it,
  // and a replay that fails again rewinds the queue, so answers at once
  // keep request order.
  assign queue_push = (request_replay & ~s3_q.from_queue) | (advance & request_squashed & ~s3_q.from_queue);
  assign queue_pop = advance & request_op & s3_q.from_queue & ~request_replay;
  assign queue_rewind = request_replay & s3_q.from_queue;
  assign queue_count_next = queue_count_q + {2'b00, queue_push} - {2'b00, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= 2'd0;
      queue_count_q <= 3'd0;
      queue_issued_q <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_next;
      if (queue_rewind) begin
        queue_issued_q <= 3'd0;
      end else begin
        queue_issued_q <= queue_issued_q + {2'b00, queue_grant} - {2'b00, queue_pop};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_index_q[queue_head_q + queue_count_q[1:0]] <= s3_q.index;
      queue_tag_q[queue_head_q + queue_count_q[1:0]] <= s3_q.tag;
    end
  end

  // Drive the key SRAMs in S3
  assign respond = respond_hit | respond_parity | respond_failed | respond_pinned
                   | (s3_valid_q & (s3_q.kind == KIND_ANSWER));
  assign spill_read = s3_valid_q & (s3_q.kind == KIND_SPILL_READ);

  always_comb begin
    respond_status = s3_q.status;
    respond_read = s3_q.read_key;
    if (request_op) begin
      respond_read = respond_hit;
      if (respond_parity) begin
        respond_status = STATUS_PARITY;
      end else if (respond_failed) begin
        respond_status = entry_fail_status;
      end else if (respond_pinned) begin
        respond_status = STATUS_PINNED_SET;
      end else begin
        respond_status = STATUS_OK;
      end
    end
  end

  assign access_way = request_op ? hit_way : s3_q.way;
  assign access_way_number = {access_way[3] | access_way[2], access_way[3] | access_way[1]};
  assign key_read = advance & ((respond & respond_read) | spill_read);
  assign key_write = (s3_valid_q & (s3_q.kind == KIND_KEY_WRITE)) ? (4'b0001 << s3_q.stripe) : 4'b0000;
  assign key_address = {access_way_number, s3_q.set};
  assign key_write_data = s3_q.from_cmd ? install_data[128*s3_q.stripe +: 128] : fill_data[128*s3_q.stripe +: 128];

  // Carry the response through S4 and S5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= advance & (respond | spill_read);
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (respond | spill_read)) begin
      s4_spill_q <= spill_read;
      s4_read_q <= (respond & respond_read) | spill_read;
      s4_tag_q <= s3_q.tag;
      s4_status_q <= respond_status;
    end
  end

  assign key_capture = s4_valid_q;
  assign key_capture_read = s4_read_q;

  // Queue the response: S6 register and a two-entry buffer
  logic deliver;
  logic rsp_free;
  logic buffer_pop;
  logic s5_to_rsp;
  logic s5_to_buffer;
  logic rsp_load;
  logic rsp_clk;

  assign buffer_count = {1'b0, buffer_valid_q[0]} + {1'b0, buffer_valid_q[1]};
  assign deliver = rsp_valid_q & xts_rsp_ready;
  assign rsp_free = ~rsp_valid_q | deliver;
  assign buffer_pop = rsp_free & buffer_valid_q[buffer_read_q];
  assign s5_to_rsp = rsp_free & ~buffer_valid_q[buffer_read_q] & s5_valid_q & ~s5_spill_q;
  assign s5_to_buffer = s5_valid_q & ~s5_spill_q & ~s5_to_rsp
                        & (~buffer_valid_q[buffer_write_q] | (buffer_pop & (buffer_read_q == buffer_write_q)));
  assign rsp_load = buffer_pop | s5_to_rsp;
  assign spill_capture = s5_valid_q & s5_spill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid_q <= 1'b0;
    end else if (s4_valid_q) begin
      s5_valid_q <= 1'b1;
    end else if (spill_capture | s5_to_rsp | s5_to_buffer) begin
      s5_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid_q) begin
      s5_spill_q <= s4_spill_q;
      s5_tag_q <= s4_tag_q;
      s5_status_q <= s4_status_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      buffer_valid_q[0] <= 1'b0;
      buffer_valid_q[1] <= 1'b0;
      buffer_read_q <= 1'b0;
      buffer_write_q <= 1'b0;
    end else begin
      if (rsp_load) begin
        rsp_valid_q <= 1'b1;
      end else if (deliver) begin
        rsp_valid_q <= 1'b0;
      end
      if (buffer_pop) begin
        buffer_valid_q[buffer_read_q] <= 1'b0;
        buffer_read_q <= ~buffer_read_q;
      end
      if (s5_to_buffer) begin
        buffer_valid_q[buffer_write_q] <= 1'b1;
        buffer_write_q <= ~buffer_write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_load) begin
      rsp_tag_q <= buffer_pop ? buffer_tag_q[buffer_read_q] : s5_tag_q;
      rsp_status_q <= buffer_pop ? buffer_status_q[buffer_read_q] : s5_status_q;
    end
  end

  kse_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (rsp_load),
    .scan_en   (scan_en | por_clear),
    .gated_clk (rsp_clk)
  );

  // Select the response key per stripe from flop copies
  // A load from the buffer happens exactly when the buffer holds a key at its
  // read slot, so the select needs no xts_rsp_ready term. Each stripe has its
  // own copy, and every copy feeds back on itself so that synthesis keeps
  // all four instead of merging them into one flop for 512 mux bits.
  logic       head_fill;
  logic       other_valid_next;
  logic [3:0] rsp_from_buffer_q;
  logic [3:0] rsp_slot_q;

  assign head_fill = s5_to_buffer & (buffer_write_q == buffer_read_q);
  assign other_valid_next = buffer_valid_q[~buffer_read_q] | (s5_to_buffer & (buffer_write_q != buffer_read_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_from_buffer_q <= 4'b0000;
      rsp_slot_q <= 4'b0000;
    end else begin
      rsp_from_buffer_q <= buffer_pop ? {4{other_valid_next}} : rsp_from_buffer_q | {4{head_fill}};
      rsp_slot_q <= rsp_slot_q ^ {4{buffer_pop}};
    end
  end

  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_rsp_key
    always_ff @(posedge rsp_clk) begin
      if (por_clear) begin
        rsp_key_q[128*stripe +: 128] <= '0;
      end else if (rsp_from_buffer_q[stripe]) begin
        rsp_key_q[128*stripe +: 128] <= buffer_key[rsp_slot_q[stripe]][128*stripe +: 128];
      end else begin
        rsp_key_q[128*stripe +: 128] <= s5_key[128*stripe +: 128];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic         buffer_load;
    logic         buffer_clk;
    logic [511:0] key_q;

    assign buffer_load = s5_to_buffer & (buffer_write_q == slot[0]);

    kse_clock_gate u_buffer_gate (
      .clk       (clk),
      .enable    (buffer_load),
      .scan_en   (scan_en | por_clear),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (por_clear) begin
        key_q <= '0;
      end else begin
        key_q <= s5_key;
      end
    end

    assign buffer_key[slot] = key_q;

    always_ff @(posedge clk) begin
      if (buffer_load) begin
        buffer_tag_q[slot] <= s5_tag_q;
        buffer_status_q[slot] <= s5_status_q;
      end
    end
  end

  // Drop the response valid with rst_n for the same reason as the ready
  assign xts_rsp_valid = rsp_valid_q & rst_n;
  assign xts_rsp_tag = rsp_tag_q;
  assign xts_rsp_status = rsp_status_q;
  assign xts_rsp_key = rsp_key_q;

endmodule
