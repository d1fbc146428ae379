// Drain requests only while the step is draining
//
// First half of the proof that a bank never gets a drain request and an
// update in one cycle (see drain_idle.sv for the second half). The step
// control and the drain unit run with every other input free: the walk,
// pair and idle flags, the clear flag, the banks' drain data and the force
// stream's ready. A drain request leaves the drain unit only while the step
// control is in the drain phase, which ends on the transfer of the last
// force word, after the 256th read has been issued and has come back.
//
// The drain unit's registers behind clock gates are written with the gates'
// enables by ungate.py, so the proof runs on one clock with scan_en low.

module drain_phase
  import biu_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            pos_last_xfer,
  input  logic                            walk_done,
  input  logic                            pair_done,
  input  logic                            updates_idle,
  input  logic                            clear_done,
  input  logic [BANKS-1:0][3*FORCE_W-1:0] drain_data,
  input  logic                            force_ready
);

  logic                  load_open;
  logic                  loaded;
  logic                  compute_start;
  logic                  computing;
  logic                  drain_start;
  logic                  draining;
  logic                  force_last_xfer;
  logic                  force_valid;
  logic                  force_last;
  logic                  busy;
  logic [BANKS-1:0]      drain_req;
  logic [5:0]            drain_entry;
  logic [PARTICLE_W-1:0] force_index;
  logic [63:0]           force_data;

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

  biu_force_drain u_force_drain (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .drain_start     (drain_start),
    .drain_req       (drain_req),
    .drain_entry     (drain_entry),
    .drain_data      (drain_data),
    .force_valid     (force_valid),
    .force_index     (force_index),
    .force_data      (force_data),
    .force_last      (force_last),
    .force_ready     (force_ready),
    .force_last_xfer (force_last_xfer),
    .busy            (busy)
  );

  // Start in reset, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || reset);
    assume (!scan_en);
  end

  // The claim
  always_comb begin
    if (started && !reset) begin
      assert (!(|drain_req) || draining);
    end
  end

  // Counts of the reads issued and of the words loaded into the output
  // register since the last drain start, and the reads on their way between
  logic [8:0] issued;
  logic [8:0] loads;
  logic [8:0] inflight;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      loads <= '0;
    end else begin
      issued <= (drain_start ? 9'd0 : issued) + 9'(u_force_drain.issue);
      loads <= (drain_start ? 9'd0 : loads) + 9'(u_force_drain.output_load);
    end
  end

  assign inflight = 9'(|drain_req) + 9'($countones(u_force_drain.return_valid)) + 9'(u_force_drain.fill);

  // Invariants that make the proof inductive: every read issued is on its
  // way or has been loaded, the issue index and the output index count
  // them, the last word is the 256th, and nothing is on its way outside
  // the drain phase
  always_comb begin
    if (started && !reset) begin
      assert ($countones(drain_req) <= 1);
      assert (issued == loads + inflight);
      assert (issued[7:0] == u_force_drain.issue_index && issued <= 9'd256);
      assert (loads[7:0] == u_force_drain.output_index && loads <= 9'd256);
      assert (!u_force_drain.issuing || (issued < 9'd256 && draining));
      assert (u_force_drain.issuing || !draining || issued == 9'd256);
      assert (!force_valid || (loads != 9'd0 && force_index == u_force_drain.output_index - 8'd1
                               && force_last == (loads == 9'd256)));
      assert (9'(u_force_drain.outstanding) == inflight + 9'(force_valid));
      assert (u_force_drain.outstanding <= 7);
      assert (u_force_drain.fill <= 6);
      assert (!(inflight != 9'd0 || force_valid) || draining);
      assert (!(computing && draining));
      assert (draining || issued == 9'd0 || issued == 9'd256);
    end
  end

endmodule
