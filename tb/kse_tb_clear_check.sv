// Power-on clear checker

// One instance per register of the power-on clear list
module kse_tb_clear_check (
  input logic         clk,
  input logic [511:0] value,
  input logic         busy
);

  import kse_tb_clear_pkg::*;

  int unsigned  reported = 0;
  bit           shift_before = 1'b0;
  logic [511:0] last_value = '0;

  initial begin
    bound++;
  end

  always @(posedge clk) begin
    // Record what the register held at the first edge of a power-on reset
    if (reset_first_edge) begin
      held_at_reset[$sformatf("%m")] = value !== '0;
      busy_at_reset[$sformatf("%m")] = busy;
    end

    // Zero in the cycle after rst_por_n rises, and on until a lock input or a shift
    // Report the first nonzero cycle after each power-on reset
    if (cleared_cycle) begin
      reported = 0;
    end
    if (cleared_cycle || quiet_cycle) begin
      checks++;
      if (value !== '0) begin
        failures++;
        if (reported == 0) begin
          reported++;
          $display("BENCH FAIL: %m reads %0h %s", value,
                   cleared_cycle ? "in the cycle after rst_por_n rose"
                                 : "before any ikey_valid, cmd_valid, dram_rvalid or shift since rst_por_n rose");
        end
      end
    end

    // Count loads at the edges of a shift
    if (shift_before && value !== last_value) begin
      shift_loads++;
    end
    shift_before = shifting;
    last_value = value;
  end

endmodule

// Registers of the power-on clear list, by their names in each module
bind kse_key_store kse_tb_clear_check u_clear_s5_key (
  .clk   (clk),
  .value ({g_stripe[3].key_q, g_stripe[2].key_q, g_stripe[1].key_q, g_stripe[0].key_q}),
  .busy  (1'b0)
);

bind kse_lookup kse_tb_clear_check u_clear_buffer_0 (
  .clk   (clk),
  .value (g_buffer[0].key_q),
  .busy  (1'b0)
);

bind kse_lookup kse_tb_clear_check u_clear_buffer_1 (
  .clk   (clk),
  .value (g_buffer[1].key_q),
  .busy  (1'b0)
);

bind kse_lookup kse_tb_clear_check u_clear_response (
  .clk   (clk),
  .value (rsp_key_q),
  .busy  (1'b0)
);

bind kse_cmd kse_tb_clear_check u_clear_command_data (
  .clk   (clk),
  .value ({g_beat[3].data_q, g_beat[2].data_q, g_beat[1].data_q, g_beat[0].data_q}),
  .busy  (1'b0)
);

bind kse_spill_ctrl kse_tb_clear_check u_clear_spill_buffer (
  .clk   (clk),
  .value ({g_spill[3].block_q, g_spill[2].block_q, g_spill[1].block_q, g_spill[0].block_q}),
  .busy  (1'b0)
);

bind kse_spill_ctrl kse_tb_clear_check u_clear_fill_buffer (
  .clk   (clk),
  .value ({g_fill[3].block_q, g_fill[2].block_q, g_fill[1].block_q, g_fill[0].block_q}),
  .busy  (1'b0)
);

bind kse_aes kse_tb_clear_check u_clear_aes_state (
  .clk   (clk),
  .value ({384'd0, state_q}),
  .busy  (busy_q)
);

bind kse_ghash kse_tb_clear_check u_clear_ghash_operand (
  .clk   (clk),
  .value ({384'd0, operand_q}),
  .busy  (busy_q)
);

bind kse_ghash kse_tb_clear_check u_clear_ghash_accumulator (
  .clk   (clk),
  .value ({384'd0, accumulator_q}),
  .busy  (busy_q)
);

bind kse_gcm kse_tb_clear_check u_clear_key_compare (
  .clk   (clk),
  .value ({496'd0, key_differs_q}),
  .busy  (1'b0)
);
