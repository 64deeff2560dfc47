// Tag store

module kse_tag_store
  import kse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_por_n,
  output logic        init_done,
  output logic        init_done_next,
  output logic        power_walk,
  output logic        walk_read,
  output logic        walk_keys,
  output logic [7:0]  walk_row,

  input  logic        access_read,
  input  logic [3:0]  access_write,
  input  logic [5:0]  access_set,
  input  logic [15:0] access_index,
  input  logic [2:0]  access_state,

  input  logic        s2_capture,
  input  logic [15:0] s2_index,
  input  logic [5:0]  s2_set,

  output logic [3:0]  s3_match,
  output logic [3:0]  s3_valid,
  output logic [3:0]  s3_dirty,
  output logic [3:0]  s3_index_bad,
  output logic [3:0]  s3_state_bad,
  output logic [3:0][15:0] s3_way_index,

  input  logic [5:0]  s3_set,
  input  logic [3:0]  s3_held,
  output logic        s3_all_pinned,
  output logic [3:0]  s3_victim,
  output logic        s3_victim_found,

  input  logic        touch_valid,
  input  logic [3:0]  touch_way,
  input  logic        pin_valid,
  input  logic [3:0]  pin_ways,
  input  logic        pin_value
);

  // Tag word {parity[1:0], state[2:0], index[15:0]}, even parity:
  // bit 19 covers the index and bit 20 the state, so word 0 is a valid
  // invalid entry.
  logic [8:0]  walk_q;
  logic        power_walk_q;
  logic        walk_done;
  logic        walk_last;
  logic        walking;
  logic        walk_tags;
  logic [5:0]  sram_address;
  logic [20:0] sram_word;
  logic [20:0] read_word [4];
  logic [3:0]  pinned_q [64];
  logic [2:0]  plru_q [64];
  logic [3:0]  eligible;
  logic [3:0]  pinned;
  logic [3:0]  free_way;
  logic [3:0]  lru_way;
  logic [2:0]  plru_row;
  logic        go_right;
  logic        pick_one;
  logic        pick_three;

  // Clear walk after reset
  // A core reset walks the 64 tag sets. A power-on reset walks the 256 key
  // SRAM rows as well, the tags in its first 64 cycles, and a core reset in
  // that walk starts it again with all 256 rows still to clear.
  assign walk_done = walk_q[8] | (~power_walk_q & walk_q[6]);
  assign walking = ~walk_done;
  assign walk_tags = walking & ~walk_q[8] & ~walk_q[7] & ~walk_q[6];
  assign walk_last = rst_n & power_walk_q & (walk_q == 9'd255);
  assign init_done = walk_done;
  assign init_done_next = rst_n & (walk_done | walk_last | (~power_walk_q & (walk_q == 9'd63)));
  assign power_walk = power_walk_q;
  assign walk_keys = power_walk_q & walking;
  assign walk_row = walk_q[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_q <= 9'd0;
    end else if (walking) begin
      walk_q <= walk_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_por_n) begin
      power_walk_q <= 1'b1;
    end else if (walk_last) begin
      power_walk_q <= 1'b0;
    end
  end

  // Read the key SRAMs once after the power-on walk
  // A macro's output can keep the last key that it read through all the
  // writes, so every key SRAM reads in the cycle after the walk's last write,
  // when every row is zero. That is the cycle after power_walk_q falls.
  logic power_walk_prev_n_q;

  always_ff @(posedge clk) begin
    power_walk_prev_n_q <= ~power_walk_q;
  end

  assign walk_read = ~power_walk_q & ~power_walk_prev_n_q;

  // Drive the SRAM pins
  assign sram_address = walk_tags ? walk_q[5:0] : access_set;
  assign sram_word = walk_tags ? 21'd0 : {^access_state, ^access_index, access_state, access_index};

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic chip_enable;
    logic write_enable;

    assign write_enable = walk_tags | access_write[way];
    assign chip_enable = rst_n & (write_enable | access_read);

    kse_tag_sram u_tag_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (sram_address),
      .write_data   (sram_word),
      .read_data    (read_word[way])
    );
  end

  // Compare in S2 and register for S3
  always_ff @(posedge clk) begin
    if (s2_capture) begin
      for (int way = 0; way < 4; way++) begin
        s3_match[way] <= read_word[way][15:0] == s2_index;
        s3_index_bad[way] <= ^{read_word[way][19], read_word[way][15:0]};
        s3_state_bad[way] <= ^{read_word[way][20], read_word[way][18:16]};
        s3_dirty[way] <= read_word[way][18:16] == TAG_DIRTY;
        s3_valid[way] <= (read_word[way][18:16] == TAG_CLEAN) | (read_word[way][18:16] == TAG_DIRTY);
        s3_way_index[way] <= read_word[way][15:0];
      end
    end
  end

  // Read pinned and PLRU bits of the S2 set for S3
  // An update by the S3 op at the same edge is merged in, so the op behind
  // sees it.
  logic [3:0] pinned_next_row;
  logic [2:0] plru_next_row;
  logic [3:0] pinned_row_q;
  logic [2:0] plru_row_q;

  always_comb begin
    pinned_next_row = pinned_q[s2_set];
    plru_next_row = plru_q[s2_set];
    if (s3_set == s2_set) begin
      if (pin_valid) begin
        for (int way = 0; way < 4; way++) begin
          if (pin_ways[way]) begin
            pinned_next_row[way] = pin_value;
          end
        end
      end
      if (touch_valid) begin
        if (touch_way[0] | touch_way[1]) begin
          plru_next_row[0] = 1'b1;
          plru_next_row[1] = touch_way[0];
        end else begin
          plru_next_row[0] = 1'b0;
          plru_next_row[2] = touch_way[2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pinned_row_q <= 4'b0000;
      plru_row_q <= 3'b000;
    end else if (s2_capture) begin
      pinned_row_q <= pinned_next_row;
      plru_row_q <= plru_next_row;
    end
  end

  assign pinned = pinned_row_q;
  assign plru_row = plru_row_q;
  assign s3_all_pinned = &pinned;

  // Select the victim
  assign eligible = ~pinned & ~s3_held;
  assign free_way = eligible & ~(s3_valid & ~s3_index_bad & ~s3_state_bad);
  assign go_right = (eligible[2] | eligible[3]) & (plru_row[0] | ~(eligible[0] | eligible[1]));
  assign pick_one = eligible[1] & (plru_row[1] | ~eligible[0]);
  assign pick_three = eligible[3] & (plru_row[2] | ~eligible[2]);
  assign lru_way = go_right ? {pick_three, ~pick_three, 2'b00} : {2'b00, pick_one, ~pick_one};
  assign s3_victim_found = |eligible;

  always_comb begin
    if (free_way[0]) begin
      s3_victim = 4'b0001;
    end else if (free_way[1]) begin
      s3_victim = 4'b0010;
    end else if (free_way[2]) begin
      s3_victim = 4'b0100;
    end else if (free_way[3]) begin
      s3_victim = 4'b1000;
    end else begin
      s3_victim = lru_way;
    end
  end

  // Update pinned and PLRU bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int set = 0; set < 64; set++) begin
        pinned_q[set] <= 4'b0000;
        plru_q[set] <= 3'b000;
      end
    end else begin
      if (pin_valid) begin
        for (int way = 0; way < 4; way++) begin
          if (pin_ways[way]) begin
            pinned_q[s3_set][way] <= pin_value;
          end
        end
      end
      if (touch_valid) begin
        if (touch_way[0] | touch_way[1]) begin
          plru_q[s3_set][0] <= 1'b1;
          plru_q[s3_set][1] <= touch_way[0];
        end else begin
          plru_q[s3_set][0] <= 1'b0;
          plru_q[s3_set][2] <= touch_way[2];
        end
      end
    end
  end

endmodule
