// Rounding right shift

module biu_round_shift #(
  parameter int IN_W = 32,
  parameter int SHIFT = 8
) (
  input  logic [IN_W-1:0]       value,
  output logic [IN_W-SHIFT-1:0] rounded
);

  logic negative;
  logic half;
  logic rest;
  logic increment;

  assign negative = value[IN_W-1];
  assign half = value[SHIFT-1];
  assign rest = |value[SHIFT-2:0];

  // Round half away from zero, so an exact half of a negative value rounds down
  assign increment = half && (!negative || rest);
  assign rounded = value[IN_W-1:SHIFT] + (IN_W-SHIFT)'(increment);

endmodule
