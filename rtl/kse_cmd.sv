// Command decoder

module kse_cmd
  import kse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         por_clear,
  input  logic         port_open_next,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [15:0]  cmd_index,
  input  logic         cmd_pin,
  input  logic [127:0] cmd_data,
  input  logic         cmd_last,
  output logic         cmd_rsp_valid,
  input  logic         cmd_rsp_ready,
  output logic [2:0]   cmd_rsp_status,

  output logic         command_valid,
  output logic [1:0]   command_code,
  output logic [15:0]  command_index,
  output logic         command_waiting,
  input  logic         command_grant,
  input  logic         command_result_valid,
  input  logic         command_result_wait,
  input  logic         command_result_accepted,
  input  logic [2:0]   command_result_status,
  input  logic         command_done_valid,
  input  logic [2:0]   command_done_status,
  input  logic         entry_freed,
  output logic [511:0] install_data,
  output logic         install_pin,
  output logic         error_bad_command
);

  localparam logic [2:0] COLLECT = 3'd0;
  localparam logic [2:0] DRAIN   = 3'd1;
  localparam logic [2:0] ISSUE   = 3'd2;
  localparam logic [2:0] LOOKUP  = 3'd3;
  localparam logic [2:0] HOLD    = 3'd4;
  localparam logic [2:0] PENDING = 3'd5;
  localparam logic [2:0] RESPOND = 3'd6;

  logic [2:0]  state_q;
  logic [2:0]  state_next;
  logic [1:0]  beat_q;
  logic [1:0]  beat_next;
  logic [1:0]  code_q;
  logic [15:0] index_q;
  logic        pin_q;
  logic        freed_q;
  logic        freed_next;
  logic        waiting_q;
  logic        waiting_next;
  logic [2:0]  status_q;
  logic [2:0]  status_next;
  logic        ready_q;
  logic        rsp_valid_q;
  logic        take;
  logic        finish_bad;

  // Drive the port from flops, computed from the next state
  // The ready and the response valid are also held low by rst_n, because the
  // flops clear only at the first edge of a reset.
  assign cmd_ready = ready_q & rst_n;
  assign take = cmd_valid & ready_q;

  // Check the beat sequence
  always_comb begin
    finish_bad = 1'b0;
    if (take) begin
      if (state_q == DRAIN) begin
        finish_bad = cmd_last;
      end else if (beat_q == 2'd0) begin
        finish_bad = cmd_last & (cmd_op == OP_INSTALL);
      end else if (beat_q != 2'd3) begin
        finish_bad = cmd_last;
      end
    end
  end

  assign error_bad_command = finish_bad;

  // Step the command sequence
  always_comb begin
    state_next = state_q;
    beat_next = beat_q;
    freed_next = freed_q;
    waiting_next = waiting_q;
    status_next = status_q;
    case (state_q)
      COLLECT: begin
        if (take) begin
          beat_next = beat_q + 2'd1;
          if (finish_bad) begin
            state_next = RESPOND;
            status_next = STATUS_BAD_COMMAND;
            beat_next = 2'd0;
          end else if ((beat_q == 2'd0) & (cmd_op != OP_INSTALL)) begin
            state_next = cmd_last ? ISSUE : DRAIN;
            beat_next = 2'd0;
          end else if (beat_q == 2'd3) begin
            state_next = cmd_last ? ISSUE : DRAIN;
          end
        end
      end
      DRAIN: begin
        if (finish_bad) begin
          state_next = RESPOND;
          status_next = STATUS_BAD_COMMAND;
        end
      end
      ISSUE: begin
        if (command_grant) begin
          state_next = LOOKUP;
          freed_next = 1'b0;
        end
      end
      LOOKUP: begin
        if (entry_freed) begin
          freed_next = 1'b1;
        end
        if (command_result_valid) begin
          waiting_next = command_result_wait & ~command_result_accepted;
          if (command_result_accepted) begin
            state_next = PENDING;
          end else if (command_result_wait) begin
            state_next = (freed_q | entry_freed) ? ISSUE : HOLD;
          end else begin
            state_next = RESPOND;
            status_next = command_result_status;
          end
        end
      end
      HOLD: begin
        if (entry_freed) begin
          state_next = ISSUE;
        end
      end
      PENDING: begin
        if (command_done_valid) begin
          state_next = RESPOND;
          status_next = command_done_status;
        end
      end
      RESPOND: begin
        if (cmd_rsp_ready) begin
          state_next = COLLECT;
        end
      end
      default: begin
        state_next = COLLECT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= COLLECT;
      beat_q <= 2'd0;
      freed_q <= 1'b0;
      waiting_q <= 1'b0;
      status_q <= STATUS_OK;
      ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      state_q <= state_next;
      beat_q <= beat_next;
      freed_q <= freed_next;
      waiting_q <= waiting_next;
      status_q <= status_next;
      ready_q <= port_open_next & ((state_next == COLLECT) | (state_next == DRAIN));
      rsp_valid_q <= state_next == RESPOND;
    end
  end

  // Hold the command fields from beat 0
  always_ff @(posedge clk) begin
    if (take & (state_q == COLLECT) & (beat_q == 2'd0)) begin
      code_q <= cmd_op;
      index_q <= cmd_index;
      pin_q <= cmd_pin;
    end
  end

  // Hold the key beats
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    logic beat_clk;
    logic beat_load;
    logic [127:0] data_q;

    assign beat_load = take & (state_q == COLLECT) & (beat_q == beat);

    kse_clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_load),
      .scan_en   (scan_en | por_clear),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (por_clear) begin
        data_q <= '0;
      end else begin
        data_q <= cmd_data;
      end
    end

    assign install_data[128*beat +: 128] = data_q;
  end

  assign command_valid = state_q == ISSUE;
  assign command_code = code_q;
  assign command_index = index_q;
  assign command_waiting = waiting_q;
  assign install_pin = pin_q;
  assign cmd_rsp_valid = rsp_valid_q & rst_n;
  assign cmd_rsp_status = status_q;

endmodule
