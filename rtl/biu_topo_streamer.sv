// Topology streamer

module biu_topo_streamer
  import biu_pkg::*;
#(
  parameter int BONDED_LANES = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    compute_start,
  input  logic [8:0]              word_count,
  output logic                    walk_done,

  output logic                    topo_re,
  output logic [PARTICLE_W-1:0]   topo_addr,
  input  logic [63:0]             topo_rdata,

  output logic                    copy_re,
  output logic [PARTICLE_W-1:0]   copy_addr_a,
  output logic [PARTICLE_W-1:0]   copy_addr_b,
  output logic [PARTICLE_W-1:0]   copy_addr_c,
  input  logic [3*POS_W-1:0]      copy_rdata_a,
  input  logic [3*POS_W-1:0]      copy_rdata_b,
  input  logic [3*POS_W-1:0]      copy_rdata_c,

  output logic [BONDED_LANES-1:0] lane_valid,
  output logic [63:0]             lane_word,
  output logic [3*POS_W-1:0]      lane_pos_i,
  output logic [3*POS_W-1:0]      lane_pos_j,
  output logic [3*POS_W-1:0]      lane_pos_k,
  input  logic [BONDED_LANES-1:0] lane_taken
);

  localparam int CREDITS = BONDED_LANES * LANE_FIFO_DEPTH;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int LANE_W = (BONDED_LANES > 1) ? $clog2(BONDED_LANES) : 1;

  logic [8:0]          word_limit;
  logic [8:0]          issued;
  logic                walking;
  logic                walk_armed;
  logic                issue;
  logic                issued_last;
  logic                rate_ok;
  logic [CREDIT_W-1:0] in_flight;
  logic [CREDIT_W-1:0] taken_count;
  logic [LANE_W-1:0]   issue_lane;

  logic                read_valid;
  logic [LANE_W-1:0]   read_lane;
  logic                word_valid;
  logic [LANE_W-1:0]   word_lane;
  topo_word_t          word_q;
  logic                fetch_valid;
  logic [LANE_W-1:0]   fetch_lane;
  topo_word_t          fetch_word;
  topo_word_t          topo_word;

  logic                word_clk;
  logic                fetch_clk;
  logic                out_clk;

  // Limit each lane to one word every other cycle
  assign rate_ok = (BONDED_LANES > 1) || !issued_last;

  // Issue a read while the lanes have room for the word
  assign issue = walking && rate_ok && (in_flight < CREDIT_W'(CREDITS));
  assign topo_re = issue;
  assign topo_addr = issued[PARTICLE_W-1:0];
  assign issue_lane = LANE_W'(issued % BONDED_LANES);

  // Walk addresses 0 to word_count - 1
  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      walk_armed <= 1'b0;
      walk_done <= 1'b0;
      issued <= '0;
      word_limit <= '0;
      issued_last <= 1'b0;
    end else begin
      issued_last <= issue;
      if (compute_start) begin
        walking <= (word_count != 9'd0);
        walk_armed <= (word_count != 9'd0);
        walk_done <= (word_count == 9'd0);
        issued <= '0;
        word_limit <= word_count;
      end else begin
        if (issue) begin
          issued <= issued + 9'd1;
        end
        if (issue && (issued + 9'd1 == word_limit)) begin
          walking <= 1'b0;
        end
        if (walk_armed && !walking && !read_valid && !word_valid && !fetch_valid) begin
          walk_armed <= 1'b0;
          walk_done <= 1'b1;
        end
      end
    end
  end

  // Count words issued and not yet taken from a lane
  always_comb begin
    taken_count = '0;
    for (int lane = 0; lane < BONDED_LANES; lane++) begin
      taken_count = taken_count + CREDIT_W'(lane_taken[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + CREDIT_W'(issue) - taken_count;
    end
  end

  // Track the stage valids and lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      fetch_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      read_valid <= issue;
      word_valid <= read_valid;
      fetch_valid <= word_valid;
      for (int lane = 0; lane < BONDED_LANES; lane++) begin
        lane_valid[lane] <= fetch_valid && (fetch_lane == LANE_W'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= issue_lane;
    word_lane <= read_lane;
    fetch_lane <= word_lane;
  end

  // Keep the used fields of the returned word
  always_comb begin
    topo_word = topo_rdata;
    topo_word.reserved_low = '0;
    topo_word.reserved_high = '0;
  end

  // Capture the word as it returns
  biu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= topo_word;
  end

  // Read the three positions
  assign copy_re = word_valid;
  assign copy_addr_a = word_q.i;
  assign copy_addr_b = word_q.j;
  assign copy_addr_c = word_q.k;

  biu_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (word_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_word <= word_q;
  end

  // Hand the word and positions to its lane
  biu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (fetch_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lane_word <= fetch_word;
    lane_pos_i <= copy_rdata_a;
    lane_pos_j <= copy_rdata_b;
    lane_pos_k <= copy_rdata_c;
  end

endmodule
