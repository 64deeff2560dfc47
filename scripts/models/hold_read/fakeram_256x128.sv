// Key SRAM model, 256 x 128, output held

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

  always @(posedge clk) begin
    // Report the rows to a contents query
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
      key_digest ^= digest;
      key_answers++;
    end

    // Change the output only on a read. A macro may keep its last read
    // through writes and idle cycles, and the scan checks must see that
    // worst case rather than the unknown that the project's own model gives.
    if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
      for (int i = 0; i < 256; i++) begin
        mem[i] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else if (ce_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
