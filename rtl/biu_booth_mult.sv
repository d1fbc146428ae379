// Booth multiplier from digit codes

module biu_booth_mult #(
  parameter int TERMS = 1,
  parameter int DIGITS = 8,
  parameter int MULTIPLICAND_W = 16,
  parameter int PRODUCT_W = 32
) (
  input  logic                                   clk,
  input  logic [TERMS-1:0][3*DIGITS-1:0]         codes,
  input  logic [TERMS-1:0][MULTIPLICAND_W-1:0]   multiplicand,
  input  logic [PRODUCT_W-1:0]                   addend,
  output logic [PRODUCT_W-1:0]                   product
);

  localparam int ROW_W = MULTIPLICAND_W + 1;
  localparam int ROWS = TERMS * DIGITS + 2;
  localparam int LAST_NEG = 2 * DIGITS - 2;

  // Each row keeps its sign bit inverted, so the sum of the removed sign weights is added back as one constant
  function automatic logic [PRODUCT_W-1:0] sign_offset();
    logic [PRODUCT_W-1:0] offset;
    offset = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int n = 0; n < DIGITS; n++) begin
        if (ROW_W - 1 + 2 * n < PRODUCT_W) begin
          offset = offset - (PRODUCT_W'(1) << (ROW_W - 1 + 2 * n));
        end
      end
    end
    return offset;
  endfunction

  localparam logic [PRODUCT_W-1:0] SIGN_OFFSET = sign_offset();

  logic [ROWS-1:0][PRODUCT_W-1:0] rows;
  logic [PRODUCT_W-1:0]           tree_sum;
  logic [PRODUCT_W-1:0]           tree_carry;
  logic [PRODUCT_W-1:0]           sum_q;
  logic [PRODUCT_W-1:0]           carry_q;
  logic [2:0]                     last_negs;

  // Select the partial products
  always_comb begin
    last_negs = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int n = 0; n < DIGITS; n++) begin
        logic [2:0]       code;
        logic [ROW_W-1:0] magnitude;
        logic [ROW_W-1:0] selected;
        code = codes[t][3*n +: 3];
        if (code[0]) begin
          magnitude = {multiplicand[t][MULTIPLICAND_W-1], multiplicand[t]};
        end else if (code[1]) begin
          magnitude = {multiplicand[t], 1'b0};
        end else begin
          magnitude = '0;
        end
        selected = magnitude ^ {ROW_W{code[2]}};
        rows[t*DIGITS+n] = PRODUCT_W'({~selected[ROW_W-1], selected[ROW_W-2:0]}) << (2 * n);

        // Complete the negation of the digit below in the free bit under this row
        if (n > 0) begin
          rows[t*DIGITS+n][2*n-2] = codes[t][3*n-1];
        end
      end
      last_negs = last_negs + 3'(codes[t][3*DIGITS-1]);
    end
    rows[ROWS-2] = SIGN_OFFSET + (PRODUCT_W'(last_negs) << LAST_NEG);
    rows[ROWS-1] = addend;
  end

  biu_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (PRODUCT_W)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // Add the carry-save pair in the second stage
  assign product = sum_q + carry_q;

endmodule
