// Clock gate for secret registers

module kse_clock_gate_secret (
  input  logic clk,
  input  logic por_clear,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic functional_enable;

  // Mask the enable with the scan enable and tie SE low. The test enable
  // would force the clock on during shift and change the key and nonce
  // registers. Open the gate during the power-on clear, which clears them:
  // por_clear is the registered copy of rst_por_n, one cycle behind the port.
  assign functional_enable = (enable & ~scan_en) | por_clear;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (functional_enable),
    .SE   (1'b0),
    .GCLK (gated_clk)
  );

endmodule
