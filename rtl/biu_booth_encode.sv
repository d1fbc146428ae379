// Radix-4 Booth encoder

module biu_booth_encode #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         value,
  input  logic                     negate,
  output logic [3*(WIDTH/2)-1:0]   codes
);

  localparam int DIGITS = WIDTH / 2;

  // Recode bit pairs into {neg, two, one}, with 000 for every zero digit
  always_comb begin
    for (int n = 0; n < DIGITS; n++) begin
      logic high;
      logic low;
      logic below;
      logic one;
      logic two;
      logic neg;
      high = value[2*n+1];
      low = value[2*n];
      below = (n == 0) ? 1'b0 : value[2*n-1];
      one = low ^ below;
      two = (high && !low && !below) || (!high && low && below);
      neg = high && !(low && below);
      codes[3*n] = one;
      codes[3*n+1] = two;
      codes[3*n+2] = (one || two) && (neg ^ negate);
    end
  end

endmodule
