// Earliest pair_done after a compute start
//
// The walk_done proof for mutant 99 takes this as its assumption: within a
// step, pair_done is low in the first five cycles of compute (age 0 to 4).
// Here the block's step control runs the real pair intake. The walk's flag,
// the other units' idle flags, the exclusion list and the crossbar are free
// inputs.

module pair_done_age
  import biu_pkg::*;
(
  input logic                  clk,
  input logic                  reset,
  input logic                  scan_en,

  input logic                  pos_last_xfer,
  input logic                  force_last_xfer,
  input logic                  clear_done,
  input logic                  walk_done,
  input logic                  others_idle,

  input logic                  pair_valid,
  input logic [PARTICLE_W-1:0] pair_first,
  input logic [PARTICLE_W-1:0] pair_second0,
  input logic [PARTICLE_W-1:0] pair_second1,
  input logic [3*PAIR_W-1:0]   pair_force0,
  input logic [3*PAIR_W-1:0]   pair_force1,
  input logic [1:0]            pair_mask,
  input logic                  pair_last,
  input logic [63:0]           excl_rdata,
  input logic                  beat_ready
);

  logic pair_done;
  logic pair_busy;
  logic updates_idle;
  logic load_open;
  logic loaded;
  logic compute_start;
  logic computing;
  logic drain_start;
  logic draining;

  logic                  pair_ready;
  logic                  check_re;
  logic [PARTICLE_W-1:0] check_addr;
  logic                  beat_valid;
  update_t               beat_first;
  update_t               beat_second0;
  update_t               beat_second1;

  assign updates_idle = others_idle && !pair_busy;

  biu_step_ctrl u_step_ctrl (
    .clk             (clk),
    .reset           (reset),
    .pos_last_xfer   (pos_last_xfer),
    .walk_done       (walk_done),
    .pair_done       (pair_done),
    .updates_idle    (updates_idle),
    .force_last_xfer (force_last_xfer),
    .clear_done      (clear_done),
    .load_open       (load_open),
    .loaded          (loaded),
    .compute_start   (compute_start),
    .computing       (computing),
    .drain_start     (drain_start),
    .draining        (draining)
  );

  biu_pair_intake u_pair_intake (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .computing     (computing),
    .pair_done     (pair_done),
    .busy          (pair_busy),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_second0  (pair_second0),
    .pair_second1  (pair_second1),
    .pair_force0   (pair_force0),
    .pair_force1   (pair_force1),
    .pair_mask     (pair_mask),
    .pair_last     (pair_last),
    .pair_ready    (pair_ready),
    .excl_re       (check_re),
    .excl_addr     (check_addr),
    .excl_rdata    (excl_rdata),
    .out_valid     (beat_valid),
    .out_first     (beat_first),
    .out_second0   (beat_second0),
    .out_second1   (beat_second1),
    .out_ready     (beat_ready)
  );

  // Count the cycles of compute, from 0 in its first cycle
  logic [3:0] age = '0;

  always_ff @(posedge clk) begin
    if (compute_start) begin
      age <= '0;
    end else if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Start in reset, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || reset);
    assume (!scan_en);
  end

  always_comb begin
    if (started) begin
      assert (!(computing && pair_done) || age >= 4'd5);
    end
  end

endmodule
