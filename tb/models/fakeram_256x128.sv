// Key SRAM model, 256 x 128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import kse_sram_fault_pkg::*;

  logic [127:0] mem [0:255];
  int unsigned  answered_serial = 0;
  int unsigned  output_serial = 0;

  initial begin
    if ($test$plusargs("key_sram_hold_read")) begin
      key_hold_read = 1'b1;
    end
  end

  always @(posedge clk) begin
    // Report the rows to a contents query. The digest folds the rows in
    // address order, so a moved row changes it as well.
    if (query_serial != answered_serial) begin
      logic [127:0] digest;
      answered_serial = query_serial;
      digest = '0;
      for (int i = 0; i < 256; i++) begin
        if (mem[i] !== '0) begin
          key_rows_nonzero++;
        end
        digest = {digest[126:0], digest[127]} ^ mem[i];
      end
      if (rd_out !== '0) begin
        key_outputs_nonzero++;
      end
      key_digest ^= digest;
      key_answers++;
    end

    // Corrupt every word on an unknown control, as the macro would
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      // Read the old word, replace it on a write
      if (!(we_in && key_hold_read)) begin
        rd_out <= mem[addr_in];
      end
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else if (!key_hold_read) begin
      rd_out <= 'x;
    end

    // Show the requested word
    if (key_output_serial != output_serial) begin
      output_serial = key_output_serial;
      rd_out <= key_output_word;
    end
  end

endmodule
