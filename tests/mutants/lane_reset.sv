// Mutant 0 against the walk and the lane
//
// Mutant 0 takes the reset away from the walk's lane valid, which then
// follows the fetch stage in the first cycle of a core reset. The proof
// holds that the two lane valids differ only while reset is high, given a
// reset of at least two cycles (the specification's minimum is 16), and
// that a lane fed by either shows the same valid and busy outputs. Not
// proved here: the lane's data and its flags, which come from data.
// lane_reset_data.sv proves those: a lane whose input valid may also be
// high while reset is high keeps every register and output equal.

module lane_reset
  import biu_pkg::*;
(
  input logic                              clk,
  input logic                              reset,
  input logic                              scan_en,

  input logic                              compute_start,
  input logic [8:0]                        word_count,
  input logic [63:0]                       topo_rdata,
  input logic [3*POS_W-1:0]                copy_rdata_a,
  input logic [3*POS_W-1:0]                copy_rdata_b,
  input logic [3*POS_W-1:0]                copy_rdata_c,

  input logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k,
  input logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0,
  input logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt,
  input logic                              lane_out_ready
);

  logic [1:0]                  walk_done;
  logic [1:0]                  topo_re;
  logic [1:0][PARTICLE_W-1:0]  topo_addr;
  logic [1:0]                  copy_re;
  logic [1:0][PARTICLE_W-1:0]  copy_addr_a;
  logic [1:0][PARTICLE_W-1:0]  copy_addr_b;
  logic [1:0][PARTICLE_W-1:0]  copy_addr_c;
  logic [1:0]                  lane_valid;
  logic [1:0][63:0]            lane_word;
  logic [1:0][3*POS_W-1:0]     lane_pos_i;
  logic [1:0][3*POS_W-1:0]     lane_pos_j;
  logic [1:0][3*POS_W-1:0]     lane_pos_k;
  logic [1:0]                  lane_taken;
  logic [1:0]                  out_valid;
  update_t [1:0]               out_i;
  update_t [1:0]               out_j;
  update_t [1:0]               out_k;
  logic [1:0]                  flag_overflow;
  logic [1:0]                  flag_zero;
  logic [1:0]                  busy;

  // Real walk and lane
  biu_topo_streamer #(
    .BONDED_LANES (1)
  ) u_real (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .word_count    (word_count),
    .walk_done     (walk_done[0]),
    .topo_re       (topo_re[0]),
    .topo_addr     (topo_addr[0]),
    .topo_rdata    (topo_rdata),
    .copy_re       (copy_re[0]),
    .copy_addr_a   (copy_addr_a[0]),
    .copy_addr_b   (copy_addr_b[0]),
    .copy_addr_c   (copy_addr_c[0]),
    .copy_rdata_a  (copy_rdata_a),
    .copy_rdata_b  (copy_rdata_b),
    .copy_rdata_c  (copy_rdata_c),
    .lane_valid    (lane_valid[0]),
    .lane_word     (lane_word[0]),
    .lane_pos_i    (lane_pos_i[0]),
    .lane_pos_j    (lane_pos_j[0]),
    .lane_pos_k    (lane_pos_k[0]),
    .lane_taken    (lane_taken[0])
  );

  biu_bond_lane u_real_lane (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bond_k        (bond_k),
    .bond_r0       (bond_r0),
    .angle_kt      (angle_kt),
    .in_valid      (lane_valid[0]),
    .in_word       (lane_word[0]),
    .in_pos_i      (lane_pos_i[0]),
    .in_pos_j      (lane_pos_j[0]),
    .in_pos_k      (lane_pos_k[0]),
    .out_valid     (out_valid[0]),
    .out_i         (out_i[0]),
    .out_j         (out_j[0]),
    .out_k         (out_k[0]),
    .out_ready     (lane_out_ready),
    .flag_overflow (flag_overflow[0]),
    .flag_zero     (flag_zero[0]),
    .busy          (busy[0])
  );

  // Mutated walk and a lane of its own, on the same inputs
  biu_topo_streamer_mutant #(
    .BONDED_LANES (1)
  ) u_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .word_count    (word_count),
    .walk_done     (walk_done[1]),
    .topo_re       (topo_re[1]),
    .topo_addr     (topo_addr[1]),
    .topo_rdata    (topo_rdata),
    .copy_re       (copy_re[1]),
    .copy_addr_a   (copy_addr_a[1]),
    .copy_addr_b   (copy_addr_b[1]),
    .copy_addr_c   (copy_addr_c[1]),
    .copy_rdata_a  (copy_rdata_a),
    .copy_rdata_b  (copy_rdata_b),
    .copy_rdata_c  (copy_rdata_c),
    .lane_valid    (lane_valid[1]),
    .lane_word     (lane_word[1]),
    .lane_pos_i    (lane_pos_i[1]),
    .lane_pos_j    (lane_pos_j[1]),
    .lane_pos_k    (lane_pos_k[1]),
    .lane_taken    (lane_taken[1])
  );

  biu_bond_lane u_mutant_lane (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bond_k        (bond_k),
    .bond_r0       (bond_r0),
    .angle_kt      (angle_kt),
    .in_valid      (lane_valid[1]),
    .in_word       (lane_word[1]),
    .in_pos_i      (lane_pos_i[1]),
    .in_pos_j      (lane_pos_j[1]),
    .in_pos_k      (lane_pos_k[1]),
    .out_valid     (out_valid[1]),
    .out_i         (out_i[1]),
    .out_j         (out_j[1]),
    .out_k         (out_k[1]),
    .out_ready     (lane_out_ready),
    .flag_overflow (flag_overflow[1]),
    .flag_zero     (flag_zero[1]),
    .busy          (busy[1])
  );

  assign lane_taken = out_valid & {2{lane_out_ready}};

  // Start in reset, in functional mode, and hold every reset two cycles or more
  logic started = 1'b0;
  logic reset_q = 1'b0;
  logic reset_qq = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_q <= reset;
    reset_qq <= reset_q;
  end

  always_comb begin
    assume (started || reset);
    assume (!scan_en);
    assume (!(reset_q && !reset_qq) || reset);
  end

  // Invariants that make the proof inductive: the valids can differ only
  // in the cycle after a reset's first edge, when the fetch stage is already
  // clear, and the two lanes' control registers never differ
  always_comb begin
    if (started) begin
      assert (lane_valid[0] == lane_valid[1] || (reset_q && !reset_qq));
      assert (!reset_q || (!u_real.fetch_valid && !lane_valid[0]));
      assert (u_real.walking == u_mutant.walking);
      assert (u_real.walk_armed == u_mutant.walk_armed);
      assert (u_real.walk_done == u_mutant.walk_done);
      assert (u_real.issued == u_mutant.issued);
      assert (u_real.word_limit == u_mutant.word_limit);
      assert (u_real.issued_last == u_mutant.issued_last);
      assert (u_real.in_flight == u_mutant.in_flight);
      assert (u_real.read_valid == u_mutant.read_valid);
      assert (u_real.word_valid == u_mutant.word_valid);
      assert (u_real.fetch_valid == u_mutant.fetch_valid);
      assert (u_real_lane.out_valid == u_mutant_lane.out_valid);
      assert (u_real_lane.word_first == u_mutant_lane.word_first);
      assert (u_real_lane.valid_q == u_mutant_lane.valid_q);
      assert (u_real_lane.second_q == u_mutant_lane.second_q);
      assert (u_real_lane.alloc_ptr == u_mutant_lane.alloc_ptr);
      assert (u_real_lane.done_ptr == u_mutant_lane.done_ptr);
      assert (u_real_lane.read_ptr == u_mutant_lane.read_ptr);
      assert (u_real_lane.entry_busy == u_mutant_lane.entry_busy);
      assert (u_real_lane.entry_done == u_mutant_lane.entry_done);
    end
  end

  // The valids differ only in reset, and the lanes' control outputs never differ
  always_comb begin
    if (started) begin
      assert (reset || lane_valid[0] == lane_valid[1]);
      assert (out_valid[0] == out_valid[1]);
      assert (busy[0] == busy[1]);
      assert (walk_done[0] == walk_done[1]);
      assert (topo_re[0] == topo_re[1]);
      assert (copy_re[0] == copy_re[1]);
    end
  end

endmodule
