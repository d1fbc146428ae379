// Two-stage Booth multiplier

module biu_mult #(
  parameter int TERMS = 1,
  parameter int MULTIPLIER_W = 16,
  parameter int MULTIPLICAND_W = 16,
  parameter int PRODUCT_W = 32
) (
  input  logic                                   clk,
  input  logic [TERMS-1:0][MULTIPLIER_W-1:0]     multiplier,
  input  logic [TERMS-1:0][MULTIPLICAND_W-1:0]   multiplicand,
  input  logic [PRODUCT_W-1:0]                   addend,
  output logic [PRODUCT_W-1:0]                   product
);

  localparam int DIGITS = MULTIPLIER_W / 2;

  logic [TERMS-1:0][3*DIGITS-1:0] codes;

  for (genvar t = 0; t < TERMS; t++) begin : term
    biu_booth_encode #(
      .WIDTH (MULTIPLIER_W)
    ) u_encode (
      .value  (multiplier[t]),
      .negate (1'b0),
      .codes  (codes[t])
    );
  end

  biu_booth_mult #(
    .TERMS          (TERMS),
    .DIGITS         (DIGITS),
    .MULTIPLICAND_W (MULTIPLICAND_W),
    .PRODUCT_W      (PRODUCT_W)
  ) u_mult (
    .clk          (clk),
    .codes        (codes),
    .multiplicand (multiplicand),
    .addend       (addend),
    .product      (product)
  );

endmodule
