// Mutant 0 against the lane's data: every register and output is unchanged
//
// lane_reset.sv proves that under mutant 0 the lane valid from the walk
// differs only while reset is high. This check takes the lane's data and
// flags, which lane_reset.sv leaves out: gold_lane is the lane with its own
// input valid, gate_lane the same lane whose input valid may also be high
// in any cycle in which reset is high (reset_valid is free). Yosys matches
// every register and wire of the two by name (equiv_make) and proves them
// equal by induction (equiv_simple, equiv_induct), except the input valid
// and stage_valid, which is the input valid ORed with word_first and so
// differs while reset is high. lane_reset_data.ys runs the check.
//
// The lane is the single-clock copy that ungate.py writes, with scan_en
// low. The registers inside the multipliers and the reciprocal square root
// keep their stage clocks, and the induction takes every register as
// loading on each edge; they load on the same edges in both lanes, because
// each gate's enable is among the signals proved equal.

module lane_data
  import biu_pkg::*;
#(
  parameter bit EXTRA_VALID = 0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k,
  input  logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0,
  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt,
  input  logic                              in_valid,
  input  logic                              reset_valid,
  input  logic [63:0]                       in_word,
  input  logic [3*POS_W-1:0]                in_pos_i,
  input  logic [3*POS_W-1:0]                in_pos_j,
  input  logic [3*POS_W-1:0]                in_pos_k,
  output logic                              out_valid,
  output update_t                           out_i,
  output update_t                           out_j,
  output update_t                           out_k,
  input  logic                              out_ready,
  output logic                              flag_overflow,
  output logic                              flag_zero,
  output logic                              busy
);

  logic lane_in_valid;

  // The mutant's extra valid, only while reset is high
  assign lane_in_valid = in_valid || (EXTRA_VALID && reset && reset_valid);

  biu_bond_lane u_lane (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bond_k        (bond_k),
    .bond_r0       (bond_r0),
    .angle_kt      (angle_kt),
    .in_valid      (lane_in_valid),
    .in_word       (in_word),
    .in_pos_i      (in_pos_i),
    .in_pos_j      (in_pos_j),
    .in_pos_k      (in_pos_k),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_j         (out_j),
    .out_k         (out_k),
    .out_ready     (out_ready),
    .flag_overflow (flag_overflow),
    .flag_zero     (flag_zero),
    .busy          (busy)
  );

endmodule

// The two versions as modules of their own, for equiv_make
module gold_lane
  import biu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k,
  input  logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0,
  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt,
  input  logic                              in_valid,
  input  logic                              reset_valid,
  input  logic [63:0]                       in_word,
  input  logic [3*POS_W-1:0]                in_pos_i,
  input  logic [3*POS_W-1:0]                in_pos_j,
  input  logic [3*POS_W-1:0]                in_pos_k,
  output logic                              out_valid,
  output update_t                           out_i,
  output update_t                           out_j,
  output update_t                           out_k,
  input  logic                              out_ready,
  output logic                              flag_overflow,
  output logic                              flag_zero,
  output logic                              busy
);
  lane_data #(.EXTRA_VALID (0)) u (.*);
endmodule

module gate_lane
  import biu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k,
  input  logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0,
  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt,
  input  logic                              in_valid,
  input  logic                              reset_valid,
  input  logic [63:0]                       in_word,
  input  logic [3*POS_W-1:0]                in_pos_i,
  input  logic [3*POS_W-1:0]                in_pos_j,
  input  logic [3*POS_W-1:0]                in_pos_k,
  output logic                              out_valid,
  output update_t                           out_i,
  output update_t                           out_j,
  output update_t                           out_k,
  input  logic                              out_ready,
  output logic                              flag_overflow,
  output logic                              flag_zero,
  output logic                              busy
);
  lane_data #(.EXTRA_VALID (1)) u (.*);
endmodule
