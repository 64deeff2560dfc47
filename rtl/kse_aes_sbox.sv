// AES S-box

module kse_aes_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // Invert in GF((2^4)^2), with GF(2^4) mod x^4 + x + 1 and the extension
  // y^2 + y + lambda. The byte maps below hold only for this field pair, and
  // the output map also carries the affine matrix.
  localparam logic [3:0] LAMBDA = 4'hA;

  function automatic logic [3:0] gf16_times_x(input logic [3:0] a);
    return {a[2:0], 1'b0} ^ (a[3] ? 4'h3 : 4'h0);
  endfunction

  // Multiply as the sum of b[i] * a * x^i, so b passes one AND and two XOR levels.
  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] a_power [4];
    a_power[0] = a;
    for (int i = 1; i < 4; i++) begin
      a_power[i] = gf16_times_x(a_power[i - 1]);
    end
    return ((b[0] ? a_power[0] : 4'h0) ^ (b[1] ? a_power[1] : 4'h0)) ^ ((b[2] ? a_power[2] : 4'h0) ^ (b[3] ? a_power[3] : 4'h0));
  endfunction

  function automatic logic [3:0] gf16_square(input logic [3:0] a);
    return {a[3], a[1] ^ a[3], a[2], a[0] ^ a[2]};
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    case (a)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'he;
      4'h4: return 4'hd;
      4'h5: return 4'hb;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hf;
      4'h9: return 4'h2;
      4'ha: return 4'hc;
      4'hb: return 4'h5;
      4'hc: return 4'ha;
      4'hd: return 4'h4;
      4'he: return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  // Map an inverse {high, low} back to the AES field with the affine matrix
  function automatic logic [7:0] output_map(input logic [7:0] inverse);
    logic [7:0] result;
    result[7] = inverse[1] ^ inverse[2] ^ inverse[3];
    result[6] = inverse[4] ^ inverse[5] ^ inverse[6];
    result[5] = (inverse[1] ^ inverse[2]) ^ (inverse[5] ^ inverse[6]);
    result[4] = inverse[0] ^ inverse[3] ^ inverse[4];
    result[3] = (inverse[0] ^ inverse[1]) ^ (inverse[2] ^ inverse[3]) ^ inverse[6];
    result[2] = (inverse[0] ^ inverse[2]) ^ (inverse[3] ^ inverse[5]) ^ (inverse[6] ^ inverse[7]);
    result[1] = inverse[0] ^ inverse[1] ^ inverse[4];
    result[0] = (inverse[0] ^ inverse[1]) ^ (inverse[2] ^ inverse[3]) ^ (inverse[5] ^ inverse[7]);
    return result;
  endfunction

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] sum;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] output_term [4];

  // Map into the composite field
  assign mapped[7] = data_in[5] ^ data_in[7];
  assign mapped[6] = (data_in[1] ^ data_in[4]) ^ (data_in[6] ^ data_in[7]);
  assign mapped[5] = data_in[2] ^ data_in[3];
  assign mapped[4] = data_in[1] ^ data_in[5] ^ data_in[7];
  assign mapped[3] = data_in[3] ^ data_in[4];
  assign mapped[2] = data_in[2];
  assign mapped[1] = (data_in[2] ^ data_in[5]) ^ (data_in[6] ^ data_in[7]);
  assign mapped[0] = (data_in[0] ^ data_in[2]) ^ (data_in[5] ^ data_in[7]);

  assign high = mapped[7:4];
  assign low  = mapped[3:0];
  assign sum  = high ^ low;

  // Invert the norm lambda * high^2 + high * low + low^2
  assign norm         = gf16_multiply(high, low) ^ (gf16_multiply(gf16_square(high), LAMBDA) ^ gf16_square(low));
  assign norm_inverse = gf16_inverse(norm);

  // Multiply out and map back
  // The inverse is {high, sum} times norm_inverse, and the output map is
  // linear, so the map is applied to the early factor for each bit of
  // norm_inverse. The late norm_inverse then passes one AND and two XOR levels.
  for (genvar i = 0; i < 4; i++) begin : g_output_term
    assign output_term[i] = output_map({gf16_multiply(high, 4'(1 << i)), gf16_multiply(sum, 4'(1 << i))});
  end

  assign data_out = (((norm_inverse[0] ? output_term[0] : 8'h00) ^ (norm_inverse[1] ? output_term[1] : 8'h00))
                  ^ ((norm_inverse[2] ? output_term[2] : 8'h00) ^ (norm_inverse[3] ? output_term[3] : 8'h00)))
                  ^ 8'h63;

endmodule
