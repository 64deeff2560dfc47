// AND cell kept through synthesis

module kse_fixed_and (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_L u_and (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
