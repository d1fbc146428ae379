// Inverse square root

module biu_rsqrt (
  input  logic        normalize_clk,
  input  logic        product_clk,
  input  logic [23:0] q,
  output logic [15:0] r,
  output logic [3:0]  e,
  output logic        zero
);

  logic [11:0] pair_nonzero;
  logic [11:0] top_pair;
  logic [3:0]  exponent;
  logic [23:0] mantissa;
  logic [5:0]  segment;
  logic [9:0]  fraction;
  logic [3:0]  exponent_held;
  logic        zero_held;
  logic [15:0] c0;
  logic [10:0] c1;
  logic [17:0] codes;
  logic [25:0] product;
  logic [3:0]  result_exponent;
  logic        result_zero;

  // Find the highest non-zero bit pair as a one-hot select
  always_comb begin
    for (int pair = 0; pair < 12; pair++) begin
      pair_nonzero[pair] = |q[2*pair +: 2];
    end
    for (int pair = 0; pair < 12; pair++) begin
      top_pair[pair] = pair_nonzero[pair] && !(|(pair_nonzero >> (pair + 1)));
    end
  end

  // Shift the top pair to bits 23:22
  always_comb begin
    exponent = '0;
    mantissa = '0;
    for (int pair = 0; pair < 12; pair++) begin
      if (top_pair[pair]) begin
        exponent = 4'(pair);
        mantissa = mantissa | (q << (22 - 2 * pair));
      end
    end
  end

  always_ff @(posedge normalize_clk) begin
    segment <= mantissa[23:18];
    fraction <= mantissa[17:8];
    exponent_held <= exponent;
    zero_held <= !(|pair_nonzero);
  end

  // Look up the chord of the segment
  biu_rsqrt_table u_table (
    .segment (segment),
    .c0      (c0),
    .c1      (c1)
  );

  // Form C0 - rnd(C1 f, 10) as one product: (C0 * 1024 + 511 - C1 f) >> 10 rounds the same way
  biu_booth_encode #(
    .WIDTH (12)
  ) u_encode (
    .value  ({2'b00, fraction}),
    .negate (1'b1),
    .codes  (codes)
  );

  biu_booth_mult #(
    .TERMS          (1),
    .DIGITS         (6),
    .MULTIPLICAND_W (12),
    .PRODUCT_W      (26)
  ) u_mult (
    .clk          (product_clk),
    .codes        (codes),
    .multiplicand ({1'b0, c1}),
    .addend       ({c0, 10'd511}),
    .product      (product)
  );

  always_ff @(posedge product_clk) begin
    result_exponent <= exponent_held;
    result_zero <= zero_held;
  end

  assign r = result_zero ? '0 : product[25:10];
  assign e = result_exponent;
  assign zero = result_zero;

endmodule
