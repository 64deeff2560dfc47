// Miss table

module kse_miss_table
  import kse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s3_capture,
  input  logic [15:0]  s2_index,
  input  logic [5:0]   s2_set,
  input  logic [15:0]  s3_index,
  input  logic [5:0]   s3_set,
  input  logic [3:0][15:0] s3_way_index,
  output logic [3:0]   entry_held,
  output logic [3:0]   entry_reserved,
  output logic         entry_index_match,
  output logic         entry_failed,
  output logic [2:0]   entry_fail_status,
  output logic [7:0]   entry_match_id,
  output logic         entry_victim_match,
  output logic         entry_full,
  output logic         spill_pending,
  output logic         waiter_free,

  input  logic         alloc_valid,
  input  logic [1:0]   alloc_kind,
  input  logic [3:0]   alloc_way,
  input  logic         alloc_victim_valid,
  input  logic         alloc_victim_dirty,
  input  logic [15:0]  alloc_victim_index,
  input  logic         alloc_order,
  input  logic         merge_valid,
  input  logic [7:0]   merge_id,
  input  logic [7:0]   waiter_tag,

  output logic         engine_valid,
  output logic [2:0]   engine_kind,
  output logic [5:0]   engine_set,
  output logic [3:0]   engine_way,
  output logic [7:0]   engine_tag,
  output logic [2:0]   engine_status,
  output logic         engine_read_key,
  output logic [1:0]   engine_stripe,
  output logic         engine_from_cmd,
  output logic [15:0]  engine_index,
  output logic [2:0]   engine_state,
  output logic         engine_pin_write,
  output logic         engine_pin_value,
  input  logic         engine_grant,
  input  logic         engine_tag_passed,

  output logic [15:0]  spill_index,
  input  logic         spill_done,
  input  logic         spill_error,
  output logic         reload_start,
  output logic [15:0]  reload_index,
  input  logic         reload_done,
  input  logic [2:0]   reload_status,
  output logic         retire_start,
  output logic [15:0]  retire_index,
  input  logic         retire_done,
  input  logic         retire_error,

  input  logic         install_pin,
  output logic         command_done_valid,
  output logic [2:0]   command_done_status,
  output logic         entry_freed,
  output logic         table_busy,
  output logic         event_reload_ok
);

  localparam logic [2:0] KIND_ANSWER     = 3'd2;
  localparam logic [2:0] KIND_KEY_WRITE  = 3'd3;
  localparam logic [2:0] KIND_TAG_WRITE  = 3'd4;
  localparam logic [2:0] KIND_SPILL_READ = 3'd5;

  localparam logic [1:0] ENTRY_MISS    = 2'd0;
  localparam logic [1:0] ENTRY_INSTALL = 2'd1;
  localparam logic [1:0] ENTRY_EVICT   = 2'd2;

  localparam logic [3:0] HEAD_IDLE       = 4'd0;
  localparam logic [3:0] HEAD_SPILL_READ = 4'd2;
  localparam logic [3:0] HEAD_WAIT       = 4'd3;
  localparam logic [3:0] HEAD_FILL       = 4'd4;
  localparam logic [3:0] HEAD_RETIRE     = 4'd5;
  localparam logic [3:0] HEAD_TAG        = 4'd6;
  localparam logic [3:0] HEAD_TAG_WAIT   = 4'd7;
  localparam logic [3:0] HEAD_ANSWER     = 4'd8;
  localparam logic [3:0] HEAD_COMMAND    = 4'd9;
  localparam logic [3:0] HEAD_FREE       = 4'd10;

  // Entries, allocated and freed in order
  // Only the head entry does DRAM work, so one spill and one reload at most
  // are in flight, and a reload never passes an older spill of its index.
  logic [7:0]       live_q;
  logic [1:0]       kind_q [8];
  logic [15:0]      index_q [8];
  logic [5:0]       set_q [8];
  logic [3:0]       way_q [8];
  logic [7:0]       victim_valid_q;
  logic [7:0]       victim_dirty_q;
  logic [15:0]      victim_index_q [8];
  logic [7:0]       order_q;
  logic [7:0]       cancel_q;
  logic [3:0]       cancel_way_q [8];
  logic [7:0]       failed_q;
  logic [2:0]       fail_status_q [8];
  logic [7:0]       holding_q;
  logic [7:0]       open_q;
  logic [2:0]       head_q;
  logic [2:0]       tail_q;
  logic [3:0]       count_q;

  // Waiter list
  logic [31:0]      waiter_valid_q;
  logic [2:0]       waiter_entry_q [32];
  logic [7:0]       waiter_tag_q [32];
  logic [31:0]      waiter_slot;
  logic [31:0]      head_waiters;
  logic [31:0]      answer_slot;
  logic             answer_pending;
  logic [7:0]       answer_tag;

  // Head sequencer
  logic [3:0]       state_q;
  logic [1:0]       stripe_q;
  logic             spill_wait_q;
  logic             spill_failed_q;
  logic             reload_wait_q;
  logic [2:0]       reload_status_q;
  logic             answered_q;
  logic             do_retire_q;
  logic [2:0]       tag_state_q;
  logic             tag_pin_q;
  logic             do_answer_q;
  logic [2:0]       answer_status_q;
  logic             answer_read_q;
  logic [3:0]       answer_way_q;
  logic             back_to_wait_q;
  logic             do_command_q;
  logic [2:0]       command_status_q;
  logic             restore_q;
  logic             free_entry;
  logic [1:0]       head_kind;
  logic             spill_now_failed;
  logic [2:0]       reload_now_status;
  logic             spill_now_waiting;
  logic             reload_now_waiting;

  // Compare the S2 op with every entry, for S3
  // An entry allocated at the same edge still holds its old fields, so its
  // compares are taken from the allocating op instead. The victim index of
  // an allocation is the tag word of the way that it takes.
  logic [7:0] index_equal_q;
  logic [7:0] victim_equal_q;
  logic [7:0] set_equal_q;
  logic [3:0] way_equal;
  logic       index_equal_alloc;
  logic       victim_equal_alloc;
  logic       set_equal_alloc;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_equal[way] = s3_way_index[way] == s2_index;
    end
  end

  assign index_equal_alloc = s3_index == s2_index;
  assign victim_equal_alloc = |(alloc_way & way_equal);
  assign set_equal_alloc = s3_set == s2_set;

  always_ff @(posedge clk) begin
    if (s3_capture) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (alloc_valid & (tail_q == 3'(entry))) begin
          index_equal_q[entry] <= index_equal_alloc;
          victim_equal_q[entry] <= victim_equal_alloc;
          set_equal_q[entry] <= set_equal_alloc;
        end else begin
          index_equal_q[entry] <= index_q[entry] == s2_index;
          victim_equal_q[entry] <= victim_index_q[entry] == s2_index;
          set_equal_q[entry] <= set_q[entry] == s2_set;
        end
      end
    end
  end

  // Search in S3
  logic [7:0] index_hit;
  logic [7:0] victim_hit;
  logic [7:0] set_hit;

  always_comb begin
    entry_held = 4'b0000;
    entry_reserved = 4'b0000;
    entry_fail_status = 3'd0;
    for (int entry = 0; entry < 8; entry++) begin
      index_hit[entry] = live_q[entry] & open_q[entry] & (kind_q[entry] != ENTRY_EVICT) & index_equal_q[entry];
      victim_hit[entry] = live_q[entry] & victim_valid_q[entry] & victim_equal_q[entry];
      set_hit[entry] = live_q[entry] & set_equal_q[entry];
      entry_reserved = entry_reserved | (way_q[entry] & {4{set_hit[entry]}});
      entry_held = entry_held | (way_q[entry] & {4{set_hit[entry] & holding_q[entry]}});
      entry_fail_status = entry_fail_status | (fail_status_q[entry] & {3{index_hit[entry]}});
    end
  end

  assign entry_index_match = |index_hit;
  assign entry_match_id = index_hit;
  assign entry_failed = |(index_hit & failed_q);
  assign entry_victim_match = |victim_hit;
  assign entry_full = count_q[3];
  // Hold back a second dirty victim until the entry with the first is freed.
  // A reload cancelled by a failed spill then never holds an unspilled dirty victim.
  assign spill_pending = |(live_q & victim_dirty_q);
  assign waiter_free = ~&waiter_valid_q;
  assign table_busy = |live_q;

  // Pick the first free waiter slot
  always_comb begin
    waiter_slot = 32'd0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (!waiter_valid_q[slot]) begin
        waiter_slot = 32'd1 << slot;
      end
    end
  end

  // Pick the next waiter of the head entry
  always_comb begin
    answer_slot = 32'd0;
    answer_tag = 8'd0;
    for (int slot = 0; slot < 32; slot++) begin
      head_waiters[slot] = waiter_valid_q[slot] & (waiter_entry_q[slot] == head_q);
    end
    for (int slot = 31; slot >= 0; slot--) begin
      if (head_waiters[slot]) begin
        answer_slot = 32'd1 << slot;
      end
    end
    for (int slot = 0; slot < 32; slot++) begin
      answer_tag = answer_tag | (waiter_tag_q[slot] & {8{answer_slot[slot]}});
    end
  end

  // Add and remove waiters
  logic [2:0] merge_entry;
  logic       merge_to_head;
  logic       waiter_add;
  logic [2:0] waiter_add_entry;

  always_comb begin
    merge_entry = 3'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (merge_id[entry]) begin
        merge_entry = 3'(entry);
      end
    end
  end

  assign merge_to_head = merge_valid & (merge_entry == head_q);
  assign waiter_add = merge_valid | (alloc_valid & (alloc_kind == ENTRY_MISS));
  assign waiter_add_entry = merge_valid ? merge_entry : tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiter_valid_q <= 32'd0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (waiter_add & waiter_slot[slot]) begin
          waiter_valid_q[slot] <= 1'b1;
        end else if ((state_q == HEAD_ANSWER) & engine_grant & answer_slot[slot]) begin
          waiter_valid_q[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 32; slot++) begin
      if (waiter_add & waiter_slot[slot]) begin
        waiter_entry_q[slot] <= waiter_add_entry;
        waiter_tag_q[slot] <= waiter_tag;
      end
    end
  end

  // Keep whether the head entry has waiters in a flop
  // The 32-slot search would otherwise sit in front of the arbiter and the
  // tag SRAM address, so the flop takes its value from the next waiter list
  // and the next head.
  logic        answer_pending_q;
  logic [31:0] waiter_valid_next;
  logic [2:0]  waiter_entry_next [32];
  logic [2:0]  head_next;
  logic [31:0] head_waiters_next;

  assign answer_pending = answer_pending_q;
  assign head_next = head_q + {2'b00, free_entry};

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      waiter_valid_next[slot] = waiter_valid_q[slot];
      waiter_entry_next[slot] = waiter_entry_q[slot];
      if (waiter_add & waiter_slot[slot]) begin
        waiter_valid_next[slot] = 1'b1;
        waiter_entry_next[slot] = waiter_add_entry;
      end else if ((state_q == HEAD_ANSWER) & engine_grant & answer_slot[slot]) begin
        waiter_valid_next[slot] = 1'b0;
      end
      head_waiters_next[slot] = waiter_valid_next[slot] & (waiter_entry_next[slot] == head_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending_q <= 1'b0;
    end else begin
      answer_pending_q <= |head_waiters_next;
    end
  end

  // Allocate at the tail, free at the head
  assign head_kind = kind_q[head_q];
  assign free_entry = state_q == HEAD_FREE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (alloc_valid) begin
        tail_q <= tail_q + 3'd1;
      end
      if (free_entry) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + {3'd0, alloc_valid} - {3'd0, free_entry};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= 8'd0;
      victim_valid_q <= 8'd0;
      victim_dirty_q <= 8'd0;
      order_q <= 8'd0;
      cancel_q <= 8'd0;
      failed_q <= 8'd0;
      holding_q <= 8'd0;
      open_q <= 8'd0;
    end else begin
      for (int entry = 0; entry < 8; entry++) begin
        if (alloc_valid & (tail_q == 3'(entry))) begin
          live_q[entry] <= 1'b1;
          victim_valid_q[entry] <= alloc_victim_valid;
          victim_dirty_q[entry] <= alloc_victim_dirty;
          order_q[entry] <= alloc_order;
          cancel_q[entry] <= 1'b0;
          failed_q[entry] <= 1'b0;
          holding_q[entry] <= 1'b1;
          open_q[entry] <= 1'b1;
        end
      end

      // A restored victim cancels the reload of its index behind it
      if (free_entry & restore_q) begin
        for (int entry = 0; entry < 8; entry++) begin
          if (live_q[entry] & order_q[entry] & (kind_q[entry] == ENTRY_MISS)
              & (index_q[entry] == victim_index_q[head_q]) & (head_q != 3'(entry))) begin
            cancel_q[entry] <= 1'b1;
          end
        end
      end

      if ((state_q == HEAD_ANSWER) & (answer_status_q != STATUS_OK)) begin
        failed_q[head_q] <= 1'b1;
      end
      if ((state_q == HEAD_TAG_WAIT) & engine_tag_passed & (tag_state_q != TAG_INVALID)) begin
        holding_q[head_q] <= 1'b0;
        open_q[head_q] <= 1'b0;
      end
      // Close the head to merges from its last answer cycles on
      if ((state_q == HEAD_ANSWER) & ~back_to_wait_q) begin
        open_q[head_q] <= 1'b0;
      end
      if (free_entry) begin
        live_q[head_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (alloc_valid & (tail_q == 3'(entry))) begin
        kind_q[entry] <= alloc_kind;
        index_q[entry] <= s3_index;
        set_q[entry] <= s3_set;
        way_q[entry] <= alloc_way;
        victim_index_q[entry] <= alloc_victim_index;
      end
      if (free_entry & restore_q & live_q[entry] & order_q[entry] & (index_q[entry] == victim_index_q[head_q])) begin
        cancel_way_q[entry] <= way_q[head_q];
      end
      if ((state_q == HEAD_ANSWER) & (head_q == 3'(entry))) begin
        fail_status_q[entry] <= answer_status_q;
      end
    end
  end

  // Sequence the head entry
  assign spill_now_waiting = spill_wait_q & ~spill_done;
  assign spill_now_failed = spill_failed_q | (spill_wait_q & spill_done & spill_error);
  assign reload_now_waiting = reload_wait_q & ~reload_done;
  assign reload_now_status = (reload_wait_q & reload_done) ? reload_status : reload_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= HEAD_IDLE;
      stripe_q <= 2'd0;
      spill_wait_q <= 1'b0;
      spill_failed_q <= 1'b0;
      reload_wait_q <= 1'b0;
      reload_status_q <= STATUS_OK;
      answered_q <= 1'b0;
      do_retire_q <= 1'b0;
      tag_state_q <= TAG_INVALID;
      tag_pin_q <= 1'b0;
      do_answer_q <= 1'b0;
      answer_status_q <= STATUS_OK;
      answer_read_q <= 1'b0;
      answer_way_q <= 4'd0;
      back_to_wait_q <= 1'b0;
      do_command_q <= 1'b0;
      command_status_q <= STATUS_OK;
      restore_q <= 1'b0;
    end else begin
      if (spill_wait_q & spill_done) begin
        spill_wait_q <= 1'b0;
        spill_failed_q <= spill_error;
      end
      if (reload_wait_q & reload_done) begin
        reload_wait_q <= 1'b0;
        reload_status_q <= reload_status;
      end

      case (state_q)
        // Start the head entry in the cycle after it is allocated
        HEAD_IDLE: begin
          if (live_q[head_q]) begin
            spill_wait_q <= 1'b0;
            spill_failed_q <= 1'b0;
            reload_wait_q <= 1'b0;
            reload_status_q <= STATUS_OK;
            answered_q <= 1'b0;
            do_retire_q <= 1'b0;
            tag_state_q <= TAG_INVALID;
            tag_pin_q <= 1'b0;
            do_answer_q <= 1'b0;
            answer_status_q <= STATUS_OK;
            answer_read_q <= 1'b0;
            answer_way_q <= way_q[head_q];
            back_to_wait_q <= 1'b0;
            do_command_q <= head_kind != ENTRY_MISS;
            command_status_q <= STATUS_OK;
            restore_q <= 1'b0;
            stripe_q <= 2'd0;
            if ((head_kind == ENTRY_MISS) & cancel_q[head_q]) begin
              // Answer from the restored slot and give back the reserved way
              do_answer_q <= 1'b1;
              answer_read_q <= 1'b1;
              answer_way_q <= cancel_way_q[head_q];
              state_q <= HEAD_TAG;
            end else begin
              reload_wait_q <= head_kind == ENTRY_MISS;
              state_q <= victim_dirty_q[head_q] ? HEAD_SPILL_READ : HEAD_WAIT;
            end
          end
        end

        HEAD_SPILL_READ: begin
          if (engine_grant) begin
            spill_wait_q <= 1'b1;
            state_q <= HEAD_WAIT;
          end
        end

        HEAD_WAIT: begin
          if (head_kind == ENTRY_MISS) begin
            if (spill_now_failed & ~answered_q) begin
              // A failed victim spill abandons the reload, whose beats are still taken
              answered_q <= 1'b1;
              do_answer_q <= 1'b1;
              answer_status_q <= STATUS_DRAM_ERROR;
              back_to_wait_q <= 1'b1;
              state_q <= HEAD_ANSWER;
            end else if (~reload_now_waiting & (reload_now_status != STATUS_OK) & ~answered_q) begin
              // A failed reload answers at once and keeps its slot until the victim is written
              answered_q <= 1'b1;
              do_answer_q <= 1'b1;
              answer_status_q <= reload_now_status;
              back_to_wait_q <= 1'b1;
              state_q <= HEAD_ANSWER;
            end else if (~reload_now_waiting & ~spill_now_waiting) begin
              back_to_wait_q <= 1'b0;
              if (spill_now_failed) begin
                do_answer_q <= 1'b0;
                restore_q <= 1'b1;
                state_q <= HEAD_FREE;
              end else if (answered_q) begin
                do_answer_q <= 1'b0;
                state_q <= HEAD_TAG;
              end else begin
                tag_state_q <= TAG_CLEAN;
                do_answer_q <= 1'b1;
                answer_read_q <= 1'b1;
                state_q <= HEAD_FILL;
              end
            end
          end else if (~spill_now_waiting) begin
            if (spill_now_failed) begin
              do_answer_q <= head_kind == ENTRY_INSTALL;
              answer_status_q <= STATUS_DRAM_ERROR;
              command_status_q <= STATUS_DRAM_ERROR;
              restore_q <= 1'b1;
              state_q <= (head_kind == ENTRY_INSTALL) ? HEAD_ANSWER : HEAD_COMMAND;
            end else if (head_kind == ENTRY_INSTALL) begin
              do_retire_q <= 1'b1;
              tag_state_q <= TAG_DIRTY;
              tag_pin_q <= install_pin;
              do_answer_q <= 1'b1;
              answer_read_q <= 1'b1;
              state_q <= HEAD_FILL;
            end else begin
              state_q <= HEAD_TAG;
            end
          end
        end

        HEAD_FILL: begin
          if (engine_grant) begin
            stripe_q <= stripe_q + 2'd1;
            if (stripe_q == 2'd3) begin
              state_q <= do_retire_q ? HEAD_RETIRE : HEAD_TAG;
            end
          end
        end

        HEAD_RETIRE: begin
          do_retire_q <= 1'b0;
          if (retire_done) begin
            if (retire_error) begin
              tag_state_q <= TAG_INVALID;
              tag_pin_q <= 1'b0;
              answer_status_q <= STATUS_DRAM_ERROR;
              answer_read_q <= 1'b0;
              command_status_q <= STATUS_DRAM_ERROR;
            end
            state_q <= HEAD_TAG;
          end
        end

        HEAD_TAG: begin
          if (engine_grant) begin
            state_q <= HEAD_TAG_WAIT;
          end
        end

        HEAD_TAG_WAIT: begin
          if (engine_tag_passed) begin
            if (do_answer_q) begin
              state_q <= HEAD_ANSWER;
            end else begin
              state_q <= do_command_q ? HEAD_COMMAND : HEAD_FREE;
            end
          end
        end

        // Leave only with no waiter left, counting one merged at this edge.
        // From here the entry is failed or closed, so no later merge can reach it.
        HEAD_ANSWER: begin
          if (~answer_pending & ~merge_to_head) begin
            if (back_to_wait_q) begin
              state_q <= HEAD_WAIT;
            end else begin
              state_q <= do_command_q ? HEAD_COMMAND : HEAD_FREE;
            end
          end
        end

        HEAD_COMMAND: begin
          state_q <= HEAD_FREE;
        end

        HEAD_FREE: begin
          state_q <= HEAD_IDLE;
        end

        default: begin
          state_q <= HEAD_IDLE;
        end
      endcase
    end
  end

  // Drive the engine op
  always_comb begin
    engine_valid = 1'b0;
    engine_kind = KIND_ANSWER;
    engine_way = way_q[head_q];
    engine_set = set_q[head_q];
    engine_tag = answer_tag;
    engine_status = answer_status_q;
    engine_read_key = answer_read_q;
    engine_stripe = stripe_q;
    engine_from_cmd = head_kind == ENTRY_INSTALL;
    engine_index = (tag_state_q == TAG_INVALID) ? 16'd0 : index_q[head_q];
    engine_state = tag_state_q;
    engine_pin_write = 1'b1;
    engine_pin_value = tag_pin_q;
    case (state_q)
      HEAD_SPILL_READ: begin
        engine_valid = 1'b1;
        engine_kind = KIND_SPILL_READ;
      end
      HEAD_FILL: begin
        engine_valid = 1'b1;
        engine_kind = KIND_KEY_WRITE;
      end
      HEAD_TAG: begin
        engine_valid = 1'b1;
        engine_kind = KIND_TAG_WRITE;
      end
      HEAD_ANSWER: begin
        engine_valid = answer_pending;
        engine_way = answer_way_q;
      end
      default: begin
        engine_valid = 1'b0;
      end
    endcase
  end

  // Start the DRAM work of the head entry
  assign spill_index = victim_index_q[head_q];
  assign reload_start = (state_q == HEAD_IDLE) & live_q[head_q] & (head_kind == ENTRY_MISS) & ~cancel_q[head_q];
  assign reload_index = index_q[head_q];
  assign retire_start = (state_q == HEAD_RETIRE) & do_retire_q;
  assign retire_index = index_q[head_q];

  assign command_done_valid = state_q == HEAD_COMMAND;
  assign command_done_status = command_status_q;
  assign entry_freed = free_entry;
  assign event_reload_ok = (state_q == HEAD_FILL) & engine_grant & (stripe_q == 2'd0) & (head_kind == ENTRY_MISS);

endmodule
