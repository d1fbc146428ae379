// Mutant 100 against the lane's outputs: the head fields are unchanged
//
// Mutant 100 (survivor_100.sed) loads the head of lane entry 4 whenever the
// allocation pointer rests there, not only when a word arrives.
// lane_alloc.sv proves that the entry under the allocation pointer is free
// outside reset, except in a cycle in which it moves to the output
// register, and that no free entry is done. This proof takes the last step
// that lane_alloc.sv leaves to reasoning: while entry 4 is busy its head is
// the same in both versions, so the head fields of every word that leaves
// the lane (the valid flags and particle numbers of out_i, out_j and out_k)
// are the same. The force fields of the outputs do not read any head
// register, which the script checks on the mutant's cone.
//
// Both lanes are the single-clock copies that ungate.py writes, with scan_en
// low; their registers on other clocks (inside the multipliers and the
// reciprocal square root) hold data that no assertion reads and are cut to
// free values. The walk's credits keep at most 16 words between its issue
// and the lane's output, as in lane_alloc.sv.

module lane_head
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

  // The mutant on the same inputs
  logic    mutant_out_valid;
  update_t mutant_out_i;
  update_t mutant_out_j;
  update_t mutant_out_k;
  logic    mutant_flag_overflow;
  logic    mutant_flag_zero;
  logic    mutant_busy;

  biu_bond_lane_mutant u_mutant (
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
    .out_valid     (mutant_out_valid),
    .out_i         (mutant_out_i),
    .out_j         (mutant_out_j),
    .out_k         (mutant_out_k),
    .out_ready     (lane_out_ready),
    .flag_overflow (mutant_flag_overflow),
    .flag_zero     (mutant_flag_zero),
    .busy          (mutant_busy)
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

  // The claim: a word leaves both lanes with the same head fields
  always_comb begin
    if (started && !reset) begin
      assert (mutant_out_valid == lane_out_valid);
      assert (!lane_out_valid
              || (mutant_out_i.valid == lane_out_i.valid && mutant_out_i.index == lane_out_i.index
                  && mutant_out_j.valid == lane_out_j.valid && mutant_out_j.index == lane_out_j.index
                  && mutant_out_k.valid == lane_out_k.valid && mutant_out_k.index == lane_out_k.index));
    end
  end

  // Invariants that make the proof inductive: every busy entry holds the
  // same head in both versions, lane_alloc.sv's two claims and its
  // invariants (the walk's credits count every word up to the lane's
  // output, the queue holds its words in order, and the lane's pipeline
  // takes a word at most every other cycle), and the mutant's control equal
  // to the lane's
  for (genvar e = 0; e < 16; e++) begin : g_entry
    always_comb begin
      if (started && !reset) begin
        assert (!u_lane.entry_busy[e] || u_mutant.entry[e].head == u_lane.entry[e].head);
      end
    end
  end : g_entry

  always_comb begin
    if (started) begin
      assert (reset || (u_lane.alloc_ptr & u_lane.entry_busy & ~(u_lane.load ? u_lane.read_ptr : '0)) == '0);
      assert (reset || (u_lane.entry_done & ~u_lane.entry_busy) == '0);
      assert (u_mutant.alloc_ptr == u_lane.alloc_ptr);
      assert (u_mutant.done_ptr == u_lane.done_ptr);
      assert (u_mutant.read_ptr == u_lane.read_ptr);
      assert (u_mutant.entry_busy == u_lane.entry_busy);
      assert (u_mutant.entry_done == u_lane.entry_done);
      assert (u_mutant.valid_q == u_lane.valid_q);
      assert (u_mutant.second_q == u_lane.second_q);
      assert (u_mutant.word_first == u_lane.word_first);
      assert (u_mutant.out_valid == u_lane.out_valid);
      assert (reset || !u_lane.out_valid
              || (mutant_out_i.valid == lane_out_i.valid && mutant_out_i.index == lane_out_i.index
                  && mutant_out_j.valid == lane_out_j.valid && mutant_out_j.index == lane_out_j.index
                  && mutant_out_k.valid == lane_out_k.valid && mutant_out_k.index == lane_out_k.index));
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
