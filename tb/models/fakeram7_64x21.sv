// Tag SRAM model, 64 x 21

module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [20:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  import kse_sram_fault_pkg::*;

  logic [20:0] mem [0:63];
  int unsigned answered_serial = 0;

  always @(posedge clk) begin
    // Report the rows to a contents query
    if (query_serial != answered_serial) begin
      answered_serial = query_serial;
      for (int i = 0; i < 64; i++) begin
        if (mem[i] !== '0) begin
          tag_rows_nonzero++;
        end
      end
      tag_answers++;
    end

    // Flip one stored bit when the testbench asks. The request is cleared
    // at once, so only the first instance at this edge takes it.
    if (tag_flip_request) begin
      tag_flip_request = 1'b0;
      mem[tag_flip_set[5:0]][tag_flip_bit % 21] <=
        ~mem[tag_flip_set[5:0]][tag_flip_bit % 21];
    end

    // Corrupt every word on an unknown control, as the macro would
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      // Read the old word, replace it on a write
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
