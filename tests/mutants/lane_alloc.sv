// Mutant 100 against the lane's entry queue
//
// Mutant 100 loads the head of lane entry 4 whenever the allocation pointer
// rests there, not only when a word arrives. The proof holds that the entry
// under the allocation pointer is free outside reset, except in a cycle in
// which it moves to the output register (which reads the old head), and
// that no free entry is done. A free entry's head is then never read before
// a word arrives and loads it again in both versions, which lane_head.sv
// proves with the mutant beside the lane. The walk's credits
// keep at most 16 words between its issue and the lane's output, and the
// lane has 16 entries, so the queue is full only while its head is leaving.
// The crossbar's ready, compute start and the memories are free inputs.

module lane_alloc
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

  logic                  walk_done;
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

  // Walk and lane, with the crossbar's ready as a free input
  biu_topo_streamer #(
    .BONDED_LANES (1)
  ) u_walk (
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

  // Start in reset, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || reset);
    assume (!scan_en);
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
    walk_words = 5'(u_walk.read_valid) + 5'(u_walk.word_valid) + 5'(u_walk.fetch_valid) + 5'(u_walk.lane_valid);
  end

  // The entry under the allocation pointer is free or leaving, and no free
  // entry is done
  always_comb begin
    if (started && !reset) begin
      assert ((u_lane.alloc_ptr & u_lane.entry_busy & ~(u_lane.load ? u_lane.read_ptr : '0)) == '0);
      assert ((u_lane.entry_done & ~u_lane.entry_busy) == '0);
    end
  end

  // Invariants that make the two properties inductive: the walk's credits
  // count every word up to the lane's output, the queue holds its words in
  // order, and the lane's pipeline takes a word at most every other cycle
  always_comb begin
    if (started) begin
      assert (u_walk.read_valid == u_walk.issued_last);
      assert (!(u_walk.read_valid && u_walk.word_valid));
      assert (!(u_walk.word_valid && u_walk.fetch_valid));
      assert (!(u_walk.fetch_valid && u_walk.lane_valid));
      assert (!(u_walk.lane_valid && u_lane.word_first));
      assert (u_walk.in_flight <= 5'd16);
      assert (u_walk.in_flight == walk_words + busy_count + 5'(u_lane.out_valid));
      assert (count(u_lane.alloc_ptr) == 5'd1);
      assert (count(u_lane.done_ptr) == 5'd1);
      assert (count(u_lane.read_ptr) == 5'd1);
      assert (entry_of(u_lane.alloc_ptr) == 4'(entry_of(u_lane.read_ptr) + busy_count));
      assert (entry_of(u_lane.done_ptr) == 4'(entry_of(u_lane.read_ptr) + done_count));
      assert (u_lane.entry_busy == ring(entry_of(u_lane.read_ptr), busy_count));
      assert (u_lane.entry_done == ring(entry_of(u_lane.read_ptr), done_count));
      assert (done_count <= busy_count);
      assert (busy_count - done_count == second_items);
      assert ((u_lane.second_q & ~u_lane.valid_q) == '0);
      assert (u_lane.word_first == (u_lane.valid_q[2] && !u_lane.second_q[2]));
      for (int n = 3; n <= 15; n++) begin
        assert ((u_lane.valid_q[n] && !u_lane.second_q[n]) == (u_lane.valid_q[n-1] && u_lane.second_q[n-1]));
      end
    end
  end

endmodule
