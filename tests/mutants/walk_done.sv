// Mutant 99 against the walk, the lane and the pair intake
//
// Mutant 99 lets the topology walk report done from the cycle after compute
// start. walk_done feeds only the step control's compute end, which also
// needs pair_done and updates_idle. The first word reaches the lane in the
// fifth cycle of compute, the earliest that pair_done can rise (proved by
// pair_done_age.sby, assumed here), and the lane then stays busy until the
// last word has left the walk, so compute end never sees the early flag.
// The proof runs the block's step control on the real walk, with the
// mutated walk beside it on the same inputs, and holds both walks' compute
// end equal. The pair intake's flags, the crossbar, the banks and the
// memories are free inputs.

module walk_done
  import biu_pkg::*;
(
  input logic                              clk,
  input logic                              reset,
  input logic                              scan_en,

  input logic                              pos_last_xfer,
  input logic                              force_last_xfer,
  input logic                              clear_done,
  input logic [8:0]                        word_count,
  input logic [63:0]                       topo_rdata,
  input logic [3*POS_W-1:0]                copy_rdata_a,
  input logic [3*POS_W-1:0]                copy_rdata_b,
  input logic [3*POS_W-1:0]                copy_rdata_c,

  input logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k,
  input logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0,
  input logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt,
  input logic                              lane_out_ready,

  input logic                              pair_done,
  input logic                              pair_busy,

  input logic                              xbar_busy,
  input logic                              bank_busy
);

  logic walk_done;
  logic updates_idle;
  logic load_open;
  logic loaded;
  logic compute_start;
  logic computing;
  logic drain_start;
  logic draining;

  logic                  walk_re;
  logic [PARTICLE_W-1:0] walk_addr;
  logic                  copy_re;
  logic [PARTICLE_W-1:0] copy_raddr_a;
  logic [PARTICLE_W-1:0] copy_raddr_b;
  logic [PARTICLE_W-1:0] copy_raddr_c;
  logic                  lane_in_valid;
  logic [63:0]           lane_word;
  logic [3*POS_W-1:0]    lane_pos_i;
  logic [3*POS_W-1:0]    lane_pos_j;
  logic [3*POS_W-1:0]    lane_pos_k;
  logic                  lane_taken;
  logic                  lane_out_valid;
  update_t               lane_out_i;
  update_t               lane_out_j;
  update_t               lane_out_k;
  logic                  lane_flag_overflow;
  logic                  lane_flag_zero;
  logic                  lane_busy;

  logic                  mutant_walk_done;
  logic                  mutant_walk_re;
  logic [PARTICLE_W-1:0] mutant_walk_addr;
  logic                  mutant_copy_re;
  logic [PARTICLE_W-1:0] mutant_copy_raddr_a;
  logic [PARTICLE_W-1:0] mutant_copy_raddr_b;
  logic [PARTICLE_W-1:0] mutant_copy_raddr_c;
  logic                  mutant_lane_valid;
  logic [63:0]           mutant_lane_word;
  logic [3*POS_W-1:0]    mutant_lane_pos_i;
  logic [3*POS_W-1:0]    mutant_lane_pos_j;
  logic [3*POS_W-1:0]    mutant_lane_pos_k;

  // Step control, as the block connects it
  assign updates_idle = !lane_busy && !pair_busy && !xbar_busy && !bank_busy;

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

  // Real walk, which drives the lane
  biu_topo_streamer #(
    .BONDED_LANES (1)
  ) u_real (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .word_count    (word_count),
    .walk_done     (walk_done),
    .topo_re       (walk_re),
    .topo_addr     (walk_addr),
    .topo_rdata    (topo_rdata),
    .copy_re       (copy_re),
    .copy_addr_a   (copy_raddr_a),
    .copy_addr_b   (copy_raddr_b),
    .copy_addr_c   (copy_raddr_c),
    .copy_rdata_a  (copy_rdata_a),
    .copy_rdata_b  (copy_rdata_b),
    .copy_rdata_c  (copy_rdata_c),
    .lane_valid    (lane_in_valid),
    .lane_word     (lane_word),
    .lane_pos_i    (lane_pos_i),
    .lane_pos_j    (lane_pos_j),
    .lane_pos_k    (lane_pos_k),
    .lane_taken    (lane_taken)
  );

  // Mutated walk on the same inputs
  biu_topo_streamer_mutant #(
    .BONDED_LANES (1)
  ) u_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .word_count    (word_count),
    .walk_done     (mutant_walk_done),
    .topo_re       (mutant_walk_re),
    .topo_addr     (mutant_walk_addr),
    .topo_rdata    (topo_rdata),
    .copy_re       (mutant_copy_re),
    .copy_addr_a   (mutant_copy_raddr_a),
    .copy_addr_b   (mutant_copy_raddr_b),
    .copy_addr_c   (mutant_copy_raddr_c),
    .copy_rdata_a  (copy_rdata_a),
    .copy_rdata_b  (copy_rdata_b),
    .copy_rdata_c  (copy_rdata_c),
    .lane_valid    (mutant_lane_valid),
    .lane_word     (mutant_lane_word),
    .lane_pos_i    (mutant_lane_pos_i),
    .lane_pos_j    (mutant_lane_pos_j),
    .lane_pos_k    (mutant_lane_pos_k),
    .lane_taken    (lane_taken)
  );

  // Lane, with the crossbar's ready as a free input
  biu_bond_lane u_lane (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bond_k        (bond_k),
    .bond_r0       (bond_r0),
    .angle_kt      (angle_kt),
    .in_valid      (lane_in_valid),
    .in_word       (lane_word),
    .in_pos_i      (lane_pos_i),
    .in_pos_j      (lane_pos_j),
    .in_pos_k      (lane_pos_k),
    .out_valid     (lane_out_valid),
    .out_i         (lane_out_i),
    .out_j         (lane_out_j),
    .out_k         (lane_out_k),
    .out_ready     (lane_out_ready),
    .flag_overflow (lane_flag_overflow),
    .flag_zero     (lane_flag_zero),
    .busy          (lane_busy)
  );

  assign lane_taken = lane_out_valid && lane_out_ready;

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
    assume (!started || !(computing && pair_done) || age >= 4'd5);
  end

  // Count the set bits of a queue mask
  function automatic logic [4:0] count(logic [15:0] mask);
    count = '0;
    for (int e = 0; e < 16; e++) begin
      count = count + 5'(mask[e]);
    end
  endfunction

  // Turn a one-hot pointer into an entry number
  function automatic logic [3:0] entry_of(logic [15:0] pointer);
    entry_of = '0;
    for (int e = 0; e < 16; e++) begin
      if (pointer[e]) begin
        entry_of = 4'(e);
      end
    end
  endfunction

  // Build the mask of the first length entries from start, around the ring
  function automatic logic [15:0] ring(logic [3:0] start, logic [4:0] length);
    logic [31:0] doubled;
    doubled = {16'h0, 16'((17'h1 << length) - 17'h1)} << start;
    ring = doubled[15:0] | doubled[31:16];
  endfunction

  logic [4:0] busy_count;
  logic [4:0] done_count;
  logic [4:0] second_items;
  logic [4:0] walk_words;

  always_comb begin
    busy_count = count(u_lane.entry_busy);
    done_count = count(u_lane.entry_done);
    second_items = '0;
    for (int n = 1; n <= 15; n++) begin
      second_items = second_items + 5'(u_lane.stage_valid[n] && u_lane.stage_second[n]);
    end
    walk_words = 5'(u_real.read_valid) + 5'(u_real.word_valid) + 5'(u_real.fetch_valid) + 5'(u_real.lane_valid);
  end

  // Invariants of the walk and the lane, proved by lane_alloc.sby
  always_comb begin
    if (started) begin
      assume (u_real.read_valid == u_real.issued_last);
      assume (!(u_real.read_valid && u_real.word_valid));
      assume (!(u_real.word_valid && u_real.fetch_valid));
      assume (!(u_real.fetch_valid && u_real.lane_valid));
      assume (!(u_real.lane_valid && u_lane.word_first));
      assume (u_real.in_flight <= 5'd16);
      assume (u_real.in_flight == walk_words + busy_count + 5'(u_lane.out_valid));
      assume (count(u_lane.alloc_ptr) == 5'd1);
      assume (count(u_lane.done_ptr) == 5'd1);
      assume (count(u_lane.read_ptr) == 5'd1);
      assume (entry_of(u_lane.alloc_ptr) == 4'(entry_of(u_lane.read_ptr) + busy_count));
      assume (entry_of(u_lane.done_ptr) == 4'(entry_of(u_lane.read_ptr) + done_count));
      assume (u_lane.entry_busy == ring(entry_of(u_lane.read_ptr), busy_count));
      assume (u_lane.entry_done == ring(entry_of(u_lane.read_ptr), done_count));
      assume (done_count <= busy_count);
      assume (busy_count - done_count == second_items);
      assume ((u_lane.second_q & ~u_lane.valid_q) == '0);
      assume (u_lane.word_first == (u_lane.valid_q[2] && !u_lane.second_q[2]));
      for (int n = 3; n <= 15; n++) begin
        assume ((u_lane.valid_q[n] && !u_lane.second_q[n]) == (u_lane.valid_q[n-1] && u_lane.second_q[n-1]));
      end
    end
  end

  // Compute end is the same with either walk's flag
  always_comb begin
    if (started) begin
      assert ((computing && walk_done && pair_done && updates_idle) ==
              (computing && mutant_walk_done && pair_done && updates_idle));
    end
  end

endmodule
