// AES S-box

module kse_aes_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // Invert in GF((2^4)^2), with GF(2^4) mod x^4 + x + 1 and the extension
  // y^2 + y + lambda. The byte maps below hold only for this field pair, and
  // the output map also carries the affine transform.
  localparam logic [3:0] LAMBDA = 4'hA;

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        product = product ^ (7'(a) << i);
      end
    end
    return {product[3] ^ product[6],
            product[2] ^ product[5] ^ product[6],
            product[1] ^ product[4] ^ product[5],
            product[0] ^ product[4]};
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

  logic [7:0] mapped;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] sum;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [3:0] inverse_high;
  logic [3:0] inverse_low;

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

  // Invert
  assign sum          = high ^ low;
  assign norm         = gf16_multiply(gf16_square(high), LAMBDA) ^ gf16_multiply(sum, low);
  assign norm_inverse = gf16_inverse(norm);
  assign inverse_high = gf16_multiply(high, norm_inverse);
  assign inverse_low  = gf16_multiply(sum, norm_inverse);

  // Map back with the affine transform
  assign data_out[7] = inverse_low[1] ^ inverse_low[2] ^ inverse_low[3];
  assign data_out[6] = ~(inverse_high[0] ^ inverse_high[1] ^ inverse_high[2]);
  assign data_out[5] = ~((inverse_low[1] ^ inverse_low[2]) ^ (inverse_high[1] ^ inverse_high[2]));
  assign data_out[4] = inverse_low[0] ^ inverse_low[3] ^ inverse_high[0];
  assign data_out[3] = (inverse_low[0] ^ inverse_low[1]) ^ (inverse_low[2] ^ inverse_low[3]) ^ inverse_high[2];
  assign data_out[2] = (inverse_low[0] ^ inverse_low[2]) ^ (inverse_low[3] ^ inverse_high[1]) ^ (inverse_high[2] ^ inverse_high[3]);
  assign data_out[1] = ~(inverse_low[0] ^ inverse_low[1] ^ inverse_high[0]);
  assign data_out[0] = ~((inverse_low[0] ^ inverse_low[1]) ^ (inverse_low[2] ^ inverse_low[3]) ^ (inverse_high[1] ^ inverse_high[3]));

endmodule
