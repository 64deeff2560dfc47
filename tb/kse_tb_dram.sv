// DRAM model for the testbench

`timescale 1ns/1ps

module kse_tb_dram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam logic [127:0] RETIRED_BEAT = {64'hFFFF_FFFF_FFFF_FFFF, 64'h0};

  localparam int JOB_SEALED  = 0;
  localparam int JOB_RETIRE  = 1;
  localparam int JOB_OTHER   = 2;
  localparam int JOB_PRELOAD = 3;

  typedef struct {
    logic [39:0] addr;
    int          beats;
    int          job;
    int          first_beat;
    logic [1:0]  resp;
  } burst_t;

  // Memory, one word per 16-byte beat, with the job and beat that wrote it
  logic [127:0] mem      [longint unsigned];
  int           mem_job  [longint unsigned];
  int           mem_beat [longint unsigned];

  // Job records, indexed by job number
  int           job_index  [int];
  int           job_kind   [int];
  logic [63:0]  job_nonce  [int];
  logic [1:0]   job_resp   [int];
  int           job_bursts [int];
  bit           job_done   [int];
  longint       job_last_w_cycle [int];
  int           job_count = 0;
  int           job_started_q [$];

  // Table geometry, set by the test
  logic [39:0]  table_base = '0;

  // Back-pressure and latency
  int           aw_ready_pct = 100;
  int           w_ready_pct  = 100;
  int           ar_ready_pct = 100;
  int           b_latency_min = 0;
  int           b_latency_max = 0;
  int           r_latency_min = 0;
  int           r_latency_max = 0;
  int           r_gap_pct = 0;
  bit           hold_b = 1'b0;
  bit           hold_r = 1'b0;

  // Error injection: one-shot, per entry, and random
  logic [1:0]   next_write_resp = '0;
  bit           next_write_sealed_only = 1'b0;
  logic [1:0]   next_read_resp = '0;
  int           next_read_beat = 0;
  logic [1:0]   write_error_entry [int];
  logic [1:0]   read_error_entry  [int];
  logic [1:0]   second_burst_read_resp = '0;
  logic [1:0]   second_burst_write_resp = '0;
  int           read_error_pct = 0;
  int           write_error_pct = 0;
  int           split_read_error_pct = 0;
  int           split_write_error_pct = 0;
  longint       error_cycles [$];
  int           protocol_errors = 0;
  int           reset_edges = 0;

  // Activity seen on the bus
  longint       cycle = 0;
  int           aw_count = 0;
  int           ar_count = 0;
  int           b_count = 0;
  int           read_jobs_done = 0;
  int           write_jobs_done = 0;
  int           sealed_ok_count = 0;
  longint       last_r_beat_cycle = 0;
  longint       last_w_beat_cycle = 0;
  longint       last_aw_cycle = 0;
  longint       last_ar_cycle = 0;
  int           last_read_index = 0;
  int           last_write_index = 0;
  int           write_in_flight_index = 0;
  int           read_in_flight_index = 0;

  // Error responses given to split entries, by burst
  int           split_read_errors [2] = '{0, 0};
  int           split_write_errors [2] = '{0, 0};

  // Channel state
  burst_t       aw_q [$];
  logic [127:0] w_q  [$];
  bit           w_last_q [$];
  burst_t       b_q  [$];
  longint       b_due_q [$];
  burst_t       r_cur;
  bit           r_active = 1'b0;
  int           r_sent = 0;
  longint       r_due = 0;
  burst_t       ar_q [$];
  logic [127:0] w_beats [$];
  bit           w_burst_open = 1'b0;
  int           open_job [int];

  // Previous-cycle outputs of the block for stability checks
  logic         prev_awvalid, prev_awready, prev_wvalid, prev_wready, prev_arvalid, prev_arready;
  logic [39:0]  prev_awaddr, prev_araddr;
  logic [7:0]   prev_awlen, prev_arlen;
  logic [127:0] prev_wdata;
  logic         prev_wlast;

  initial begin
    table_base = '0;
    next_write_resp = 2'b00;
    next_read_resp = 2'b00;
    next_read_beat = 0;
    write_in_flight_index = -1;
    read_in_flight_index = -1;
    last_read_index = -1;
    last_write_index = -1;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  function automatic void report_error(string message);
    protocol_errors++;
    if (protocol_errors <= 50) begin
      $display("BENCH FAIL: DRAM model: %s (cycle %0d)", message, cycle);
    end
  endfunction

  function automatic longint unsigned entry_address(int index);
    return longint'({table_base[39:4], 4'h0}) + 96 * longint'(index);
  endfunction

  // Entry number and beat of a byte address, or -1 when outside the table
  function automatic int address_index(logic [39:0] addr);
    longint offset;
    offset = longint'(addr) - longint'({table_base[39:4], 4'h0});
    if (offset < 0 || offset >= 96 * 65536) begin
      return -1;
    end
    return int'(offset / 96);
  endfunction

  function automatic int address_beat(logic [39:0] addr);
    longint offset;
    offset = longint'(addr) - longint'({table_base[39:4], 4'h0});
    return int'((offset % 96) / 16);
  endfunction

  // Beats of the first burst of an entry, which is split at a 4 KB boundary
  function automatic int first_burst_beats(longint unsigned addr, int beats);
    longint unsigned room;
    room = (4096 - (addr % 4096)) / 16;
    return (room < beats) ? int'(room) : beats;
  endfunction

  function automatic logic [127:0] read_word(longint unsigned addr);
    longint unsigned word;
    word = addr >> 4;
    return mem.exists(word) ? mem[word] : '0;
  endfunction

  // Backdoor access
  function automatic void poke(longint unsigned addr, logic [127:0] data, int job, int beat);
    mem[addr >> 4] = data;
    mem_job[addr >> 4] = job;
    mem_beat[addr >> 4] = beat;
  endfunction

  function automatic int new_job(int index, int kind);
    int job;
    job_count++;
    job = job_count;
    job_index[job] = index;
    job_kind[job] = kind;
    job_nonce[job] = '0;
    job_resp[job] = 2'b00;
    job_bursts[job] = 0;
    job_done[job] = 1'b0;
    return job;
  endfunction

  // Write a whole sealed entry by backdoor and return its job number
  function automatic int preload_entry(int index, logic [767:0] beats);
    int job;
    job = new_job(index, JOB_PRELOAD);
    job_done[job] = 1'b1;
    for (int b = 0; b < 6; b++) begin
      poke(entry_address(index) + 16 * b, beats[128*b +: 128], job, b);
    end
    return job;
  endfunction

  function automatic logic [767:0] peek_entry(int index);
    logic [767:0] beats;
    for (int b = 0; b < 6; b++) begin
      beats[128*b +: 128] = read_word(entry_address(index) + 16 * b);
    end
    return beats;
  endfunction

  function automatic void flip_entry_bit(int index, int bit_number);
    longint unsigned word;
    word = (entry_address(index) >> 4) + bit_number / 128;
    if (!mem.exists(word)) begin
      mem[word] = '0;
    end
    mem[word][bit_number % 128] = ~mem[word][bit_number % 128];
    mem_job[word] = -1;
  endfunction

  function automatic void poke_retired(int index);
    int job;
    job = new_job(index, JOB_RETIRE);
    job_done[job] = 1'b1;
    poke(entry_address(index), RETIRED_BEAT, job, 0);
  endfunction

  // Job whose six beats all stand in the entry, or -1
  function automatic int entry_job(int index);
    longint unsigned word;
    int job;
    word = entry_address(index) >> 4;
    if (!mem_job.exists(word)) begin
      return -1;
    end
    job = mem_job[word];
    if (job < 0 || !(job_kind[job] inside {JOB_SEALED, JOB_PRELOAD})) begin
      return -1;
    end
    for (int b = 0; b < 6; b++) begin
      if (!mem_job.exists(word + b) || mem_job[word + b] != job || mem_beat[word + b] != b) begin
        return -1;
      end
    end
    return job;
  endfunction

  function automatic bit entry_retired(int index);
    return read_word(entry_address(index)) == RETIRED_BEAT;
  endfunction

  function automatic bit error_since(longint from_cycle);
    foreach (error_cycles[i]) begin
      if (error_cycles[i] >= from_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [1:0] pick_write_resp(burst_t burst, bit sealed);
    int index;
    index = job_index[burst.job];
    if (next_write_resp != 2'b00 && (sealed || !next_write_sealed_only)) begin
      pick_write_resp = next_write_resp;
      next_write_resp = 2'b00;
      return pick_write_resp;
    end
    if (write_error_entry.exists(index)) begin
      pick_write_resp = write_error_entry[index];
      write_error_entry.delete(index);
      return pick_write_resp;
    end
    if (burst.first_beat != 0 && second_burst_write_resp != 2'b00) begin
      pick_write_resp = second_burst_write_resp;
      second_burst_write_resp = 2'b00;
      return pick_write_resp;
    end
    if (sealed && write_error_pct > 0 && $urandom_range(99) < write_error_pct) begin
      return ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
    end
    if (burst.beats < 6 && job_kind[burst.job] == JOB_SEALED && split_write_error_pct > 0 &&
        $urandom_range(99) < split_write_error_pct) begin
      return ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
    end
    return 2'b00;
  endfunction

  function automatic int random_latency(int low, int high);
    return (high > low) ? int'($urandom_range(high, low)) : low;
  endfunction

  function automatic void clear_channels();
    aw_q.delete();
    w_q.delete();
    w_last_q.delete();
    b_q.delete();
    b_due_q.delete();
    ar_q.delete();
    w_beats.delete();
    w_burst_open = 1'b0;
    r_active = 1'b0;
    r_sent = 0;
    open_job.delete();
    write_in_flight_index = -1;
    read_in_flight_index = -1;
  endfunction

  // Take a complete write burst once its address and every beat are in
  function automatic void take_write_burst();
    burst_t burst;
    int index;
    int beat;
    logic [127:0] first;
    bit sealed;
    if (aw_q.size() == 0) begin
      return;
    end
    burst = aw_q[0];
    if (w_q.size() < burst.beats) begin
      return;
    end
    void'(aw_q.pop_front());
    index = address_index(burst.addr);
    beat = address_beat(burst.addr);
    first = w_q[0];
    if (index < 0) begin
      report_error($sformatf("write burst at 0x%010h outside the table", burst.addr));
      burst.job = new_job(-1, JOB_OTHER);
    end else if (beat == 0) begin
      if (first == RETIRED_BEAT) begin
        burst.job = new_job(index, JOB_RETIRE);
        if (burst.beats != 1) begin
          report_error($sformatf("retired entry of index 0x%04h written with %0d beats", index, burst.beats));
        end
      end else if (first[127:64] == 64'h0) begin
        burst.job = new_job(index, JOB_SEALED);
        job_nonce[burst.job] = first[63:0];
        if (burst.beats != first_burst_beats(burst.addr, 6)) begin
          report_error($sformatf("sealed entry 0x%04h first burst has %0d beats, expected %0d",
                                 index, burst.beats, first_burst_beats(burst.addr, 6)));
        end
      end else begin
        burst.job = new_job(index, JOB_OTHER);
        report_error($sformatf("write to entry 0x%04h whose beat 0 is neither sealed nor retired", index));
      end
      open_job[index] = burst.job;
      job_started_q.push_back(burst.job);
    end else begin
      if (!open_job.exists(index)) begin
        report_error($sformatf("write at beat %0d of entry 0x%04h without its first burst", beat, index));
        burst.job = new_job(index, JOB_OTHER);
      end else begin
        burst.job = open_job[index];
        if (longint'(burst.addr) % 4096 != 0 || beat + burst.beats != 6) begin
          report_error($sformatf("second burst of entry 0x%04h at 0x%010h length %0d", index, burst.addr, burst.beats));
        end
      end
    end
    burst.first_beat = beat;
    sealed = job_kind[burst.job] == JOB_SEALED;
    if (beat != 0) begin
      sealed = 1'b0;
    end
    burst.resp = pick_write_resp(burst, sealed);

    // Count errors on split sealed entries
    if (job_kind[burst.job] == JOB_SEALED && burst.beats < 6 && burst.resp[1]) begin
      split_write_errors[burst.first_beat != 0]++;
    end
    job_bursts[burst.job]++;
    w_beats.delete();
    for (int b = 0; b < burst.beats; b++) begin
      w_beats.push_back(w_q.pop_front());
      if (w_last_q.pop_front() != (b == burst.beats - 1)) begin
        report_error($sformatf("wlast wrong on beat %0d of a %0d-beat burst", b, burst.beats));
      end
    end
    // Commit the data only with an OKAY response, so that a failed write leaves the old entry
    if (burst.resp[1] == 1'b0) begin
      for (int b = 0; b < burst.beats; b++) begin
        poke(burst.addr + 16 * b, w_beats[b], burst.job, burst.first_beat + b);
      end
    end
    if (burst.resp > job_resp[burst.job]) begin
      job_resp[burst.job] = burst.resp;
    end
    job_last_w_cycle[burst.job] = cycle;
    b_q.push_back(burst);
    b_due_q.push_back(cycle + random_latency(b_latency_min, b_latency_max));
  endfunction

  function automatic void start_read(burst_t burst);
    int index;
    index = address_index(burst.addr);
    burst.resp = 2'b00;
    if (index >= 0 && address_beat(burst.addr) != 0 && second_burst_read_resp != 2'b00) begin
      burst.resp = second_burst_read_resp;
      second_burst_read_resp = 2'b00;
    end
    if (index >= 0 && address_beat(burst.addr) == 0) begin
      if (next_read_resp != 2'b00) begin
        burst.resp = next_read_resp;
        next_read_resp = 2'b00;
      end else if (read_error_entry.exists(index)) begin
        burst.resp = read_error_entry[index];
        read_error_entry.delete(index);
      end else if (read_error_pct > 0 && $urandom_range(99) < read_error_pct) begin
        burst.resp = ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
      end
    end
    if (index >= 0 && burst.beats < 6 && burst.resp == 2'b00 && split_read_error_pct > 0 &&
        $urandom_range(99) < split_read_error_pct) begin
      burst.resp = ($urandom_range(1) == 0) ? 2'b10 : 2'b11;
    end

    // Count errors on split entries
    if (index >= 0 && burst.beats < 6 && burst.resp[1]) begin
      split_read_errors[address_beat(burst.addr) != 0]++;
    end
    r_cur = burst;
    r_active = 1'b1;
    r_sent = 0;
    r_due = cycle + random_latency(r_latency_min, r_latency_max);
  endfunction

  always @(posedge clk) begin
    burst_t burst;
    int index;
    cycle <= cycle + 1;

    if (!rst_n || scan_en) begin
      clear_channels();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      // Judge from the second reset edge, because the valids and readies are
      // flops that the first edge in reset clears
      if (!rst_n && !scan_en && reset_edges > 0) begin
        if (awvalid || wvalid || arvalid) begin
          report_error($sformatf("a DRAM valid is high after the first edge of a reset (edge %0d: awvalid %b, wvalid %b, arvalid %b)",
                                 reset_edges + 1, awvalid, wvalid, arvalid));
        end
        if (bready || rready) begin
          report_error("dram_bready or dram_rready is high after the first edge of a reset");
        end
      end
      prev_awvalid <= 1'b0;
      prev_wvalid <= 1'b0;
      prev_arvalid <= 1'b0;

      // Count functional reset edges only, since a shift leaves the valid
      // flops as arbitrary as power-up does
      reset_edges <= (rst_n || scan_en) ? 0 : reset_edges + 1;
    end else begin
      reset_edges <= 0;
      // Check the manager's handshake rules
      if ((!bready || !rready) && reset_edges == 0) begin
        report_error("dram_bready or dram_rready is low after the first edge out of reset");
      end
      if (prev_awvalid && !prev_awready && (!awvalid || awaddr != prev_awaddr || awlen != prev_awlen)) begin
        report_error("dram_awvalid dropped or its payload changed before awready");
      end
      if (prev_wvalid && !prev_wready && (!wvalid || wdata != prev_wdata || wlast != prev_wlast)) begin
        report_error("dram_wvalid dropped or its payload changed before wready");
      end
      if (prev_arvalid && !prev_arready && (!arvalid || araddr != prev_araddr || arlen != prev_arlen)) begin
        report_error("dram_arvalid dropped or its payload changed before arready");
      end
      prev_awvalid <= awvalid;
      prev_awready <= awready;
      prev_awaddr <= awaddr;
      prev_awlen <= awlen;
      prev_wvalid <= wvalid;
      prev_wready <= wready;
      prev_wdata <= wdata;
      prev_wlast <= wlast;
      prev_arvalid <= arvalid;
      prev_arready <= arready;
      prev_araddr <= araddr;
      prev_arlen <= arlen;

      // Write address
      if (awvalid && awready) begin
        burst.addr = awaddr;
        burst.beats = int'(awlen) + 1;
        if (awaddr[3:0] != 4'h0) begin
          report_error($sformatf("dram_awaddr 0x%010h not 16-byte aligned", awaddr));
        end
        if ((longint'(awaddr) % 4096) + 16 * burst.beats > 4096) begin
          report_error($sformatf("write burst at 0x%010h length %0d crosses 4 KB", awaddr, burst.beats));
        end
        index = address_index(awaddr);
        if (index >= 0 && index == read_in_flight_index) begin
          report_error($sformatf("write of entry 0x%04h while its read is in flight", index));
        end
        if (index >= 0 && address_beat(awaddr) == 0) begin
          write_in_flight_index = index;
        end
        aw_q.push_back(burst);
        aw_count++;
        last_aw_cycle = cycle;
      end

      // Write data
      if (wvalid && wready) begin
        w_q.push_back(wdata);
        w_last_q.push_back(wlast);
        last_w_beat_cycle = cycle;
      end
      take_write_burst();

      // Write response
      if (bvalid && bready) begin
        burst = b_q.pop_front();
        void'(b_due_q.pop_front());
        b_count++;
        if (burst.resp[1]) begin
          error_cycles.push_back(cycle);
        end
        index = job_index[burst.job];
        if (burst.first_beat + burst.beats == 6 || job_kind[burst.job] == JOB_RETIRE) begin
          job_done[burst.job] = 1'b1;
          write_jobs_done++;
          last_write_index = index;
          if (job_kind[burst.job] == JOB_SEALED && job_resp[burst.job][1] == 1'b0) begin
            sealed_ok_count++;
          end
          if (index == write_in_flight_index) begin
            write_in_flight_index = -1;
          end
          if (open_job.exists(index)) begin
            open_job.delete(index);
          end
        end
      end
      if (!(bvalid && !bready)) begin
        if (b_q.size() > 0 && !hold_b && cycle >= b_due_q[0]) begin
          bvalid <= 1'b1;
          bresp <= b_q[0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read address
      if (arvalid && arready) begin
        burst.addr = araddr;
        burst.beats = int'(arlen) + 1;
        if (araddr[3:0] != 4'h0) begin
          report_error($sformatf("dram_araddr 0x%010h not 16-byte aligned", araddr));
        end
        if ((longint'(araddr) % 4096) + 16 * burst.beats > 4096) begin
          report_error($sformatf("read burst at 0x%010h length %0d crosses 4 KB", araddr, burst.beats));
        end
        index = address_index(araddr);
        if (index < 0) begin
          report_error($sformatf("read burst at 0x%010h outside the table", araddr));
        end else if (address_beat(araddr) == 0) begin
          if (burst.beats != first_burst_beats(araddr, 6)) begin
            report_error($sformatf("read of entry 0x%04h first burst has %0d beats", index, burst.beats));
          end
          if (index == write_in_flight_index) begin
            report_error($sformatf("read of entry 0x%04h while its write is in flight", index));
          end
          read_in_flight_index = index;
          last_read_index = index;
        end
        ar_q.push_back(burst);
        ar_count++;
        last_ar_cycle = cycle;
      end

      // Read data
      if (rvalid && rready) begin
        r_sent++;
        last_r_beat_cycle = cycle;
        if (r_sent == r_cur.beats) begin
          r_active = 1'b0;
          if (address_beat(r_cur.addr) + r_cur.beats == 6) begin
            read_jobs_done++;
            read_in_flight_index = -1;
          end
          if (r_cur.resp[1]) begin
            error_cycles.push_back(cycle);
          end
        end
      end
      if (!r_active && ar_q.size() > 0) begin
        start_read(ar_q.pop_front());
      end
      if (r_active && !hold_r && cycle >= r_due && !(rvalid && !rready) &&
          (r_gap_pct == 0 || $urandom_range(99) >= r_gap_pct)) begin
        rvalid <= 1'b1;
        rdata <= read_word(r_cur.addr + 16 * r_sent);
        rlast <= (r_sent == r_cur.beats - 1);
        if (next_read_beat == 0 || address_beat(r_cur.addr) + r_sent == next_read_beat) begin
          rresp <= r_cur.resp;
        end else begin
          rresp <= 2'b00;
        end
      end else if (!(rvalid && !rready)) begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end

      // Readies for the next edge
      awready <= ($urandom_range(99) < aw_ready_pct);
      wready <= ($urandom_range(99) < w_ready_pct);
      arready <= ($urandom_range(99) < ar_ready_pct);
    end
  end

endmodule
