// Every update source is idle while the step is draining
//
// Second half of the proof that a bank never gets a drain request and an
// update in one cycle. drain_phase.sv proves that a drain request leaves
// the drain unit only in the drain phase; this proof shows that in the
// drain phase no bank gets an update. Together they give the condition
// that the proof of mutant 92 (bank_add_gate.sv) leaves out.
//
// The block runs with its step control, topology streamer, bonded lane,
// pair intake, crossbar and banks. The SRAM macros, the configuration
// crossing and registers, the position intake and the drain unit are free
// models (drain_idle_free.sv) whose outputs take any value in any cycle, so
// the proof holds for any memory contents, configuration, position stream
// and drain traffic. The registers behind clock gates are written with the
// gates' enables by ungate.py, with scan_en low; the registers inside the
// lane's multipliers and reciprocal square root, which take their stage
// clocks through a port, are cut to free values, since no claim reads them.
//
// Compute ends only with the lanes, the pair intake and the crossbar idle,
// the walk done and the pair stream's last beat taken. After that no word
// or beat enters until the next compute starts, which the step control
// holds off through the drain phase, so the crossbar offers no bank an
// update. The invariants below make that inductive: the lane's queue
// pointers and counts, the streamer's credits, the pair intake's FIFO and
// its last beat.

module drain_idle (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         pos_valid,
  input  logic [7:0]   pos_index,
  input  logic [63:0]  pos_data,
  input  logic         pos_last,
  input  logic         pair_valid,
  input  logic [7:0]   pair_first,
  input  logic [7:0]   pair_second0,
  input  logic [7:0]   pair_second1,
  input  logic [47:0]  pair_force0,
  input  logic [47:0]  pair_force1,
  input  logic [1:0]   pair_mask,
  input  logic         pair_last,
  input  logic         force_ready,
  input  logic [255:0] ring_in,
  input  logic         scan_en,
  input  logic [15:0]  scan_in
);

  logic         pos_ready;
  logic         pair_ready;
  logic         force_valid;
  logic [7:0]   force_index;
  logic [63:0]  force_data;
  logic         force_last;
  logic [255:0] ring_out;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  // The fabric side reaches the core only through the free crossing model
  biu u_biu (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (clk),
    .ahb_hresetn   (1'b1),
    .pos_valid     (pos_valid),
    .pos_index     (pos_index),
    .pos_data      (pos_data),
    .pos_last      (pos_last),
    .pos_ready     (pos_ready),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_second0  (pair_second0),
    .pair_second1  (pair_second1),
    .pair_force0   (pair_force0),
    .pair_force1   (pair_force1),
    .pair_mask     (pair_mask),
    .pair_last     (pair_last),
    .pair_ready    (pair_ready),
    .force_valid   (force_valid),
    .force_index   (force_index),
    .force_data    (force_data),
    .force_last    (force_last),
    .force_ready   (force_ready),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Start with the block's reset held, in functional mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (started || u_biu.reset);
    assume (!scan_en);
  end

  // The claim
  always_comb begin
    if (started && !u_biu.reset) begin
      assert (!u_biu.draining || !(|u_biu.bank_valid));
    end
  end

  // Helpers of the invariants: the lane's busy and done entries run from
  // its read pointer, the pair intake's queued rows from its read pointer
  localparam int DEPTH = 16;

  function automatic logic [3:0] index_of(logic [DEPTH-1:0] pointer);
    logic [3:0] index;
    index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (pointer[e]) begin
        index = 4'(e);
      end
    end
    return index;
  endfunction

  logic [4:0] busy_count;
  logic [4:0] done_count;
  logic [3:0] read_index;
  logic [4:0] pending;
  logic [DEPTH-1:0] busy_run;
  logic [DEPTH-1:0] done_run;

  assign busy_count = 5'($countones(u_biu.g_lane[0].u_bond_lane.entry_busy));
  assign done_count = 5'($countones(u_biu.g_lane[0].u_bond_lane.entry_done));
  assign read_index = index_of(u_biu.g_lane[0].u_bond_lane.read_ptr);
  assign pending = 5'($countones(u_biu.g_lane[0].u_bond_lane.valid_q
                                & u_biu.g_lane[0].u_bond_lane.second_q))
                 + 5'(u_biu.g_lane[0].u_bond_lane.word_first);

  always_comb begin
    busy_run = '0;
    done_run = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (5'(k) < busy_count) begin
        busy_run[read_index + 4'(k)] = 1'b1;
      end
      if (5'(k) < done_count) begin
        done_run[read_index + 4'(k)] = 1'b1;
      end
    end
  end

  logic [5:0] pair_rows;
  logic [2:0] pair_read_index;
  logic [2:0] pair_write_index;
  logic       pair_last_queued;
  logic [3:0] pair_items;

  assign pair_items = 4'(u_biu.u_pair_intake.port_valid) + 4'(u_biu.u_pair_intake.read_valid)
                    + 4'(u_biu.u_pair_intake.check_valid) + 4'(u_biu.u_pair_intake.fill);

  always_comb begin
    pair_read_index = '0;
    pair_write_index = '0;
    for (int e = 0; e < 6; e++) begin
      if (u_biu.u_pair_intake.read_pointer[e]) begin
        pair_read_index = 3'(e);
      end
      if (u_biu.u_pair_intake.write_pointer[e]) begin
        pair_write_index = 3'(e);
      end
    end
    pair_rows = '0;
    for (int k = 0; k < 6; k++) begin
      if (3'(k) < u_biu.u_pair_intake.fill) begin
        pair_rows[(int'(pair_read_index) + k) % 6] = 1'b1;
      end
    end
    pair_last_queued = 1'b0;
    for (int e = 0; e < 6; e++) begin
      if (pair_rows[e] && u_biu.u_pair_intake.fifo_row[e].last) begin
        pair_last_queued = 1'b1;
      end
    end
  end


  // Invariants that make the proof inductive
  always_comb begin
    if (started && !u_biu.reset) begin
      // Step phases: outside compute the lane, pair intake and crossbar are
      // idle, the pair port is closed and the streamer issues nothing
      assert (!u_biu.draining || !u_biu.computing);
      assert (u_biu.computing || (!(|u_biu.lane_busy) && !u_biu.pair_busy && !u_biu.xbar_busy));
      assert (u_biu.computing || !u_biu.u_pair_intake.pair_ready);
      assert (u_biu.computing
              || (!u_biu.u_topo_streamer.walking && !u_biu.u_topo_streamer.walk_armed
                  && !u_biu.u_topo_streamer.read_valid && !u_biu.u_topo_streamer.word_valid
                  && !u_biu.u_topo_streamer.fetch_valid && !(|u_biu.u_topo_streamer.lane_valid)));
      assert (!u_biu.u_topo_streamer.walk_done
              || (!u_biu.u_topo_streamer.walking && !u_biu.u_topo_streamer.walk_armed
                  && !u_biu.u_topo_streamer.read_valid && !u_biu.u_topo_streamer.word_valid
                  && !u_biu.u_topo_streamer.fetch_valid && !u_biu.u_topo_streamer.lane_valid[0]));
      // Streamer credits: every word issued and not yet taken is in the
      // streamer, in a lane entry or in the lane's output register
      assert (u_biu.u_topo_streamer.in_flight <= 16);
      assert (6'(u_biu.u_topo_streamer.in_flight)
              == 6'(u_biu.u_topo_streamer.read_valid) + 6'(u_biu.u_topo_streamer.word_valid)
                 + 6'(u_biu.u_topo_streamer.fetch_valid) + 6'(u_biu.u_topo_streamer.lane_valid[0])
                 + 6'(busy_count) + 6'(u_biu.g_lane[0].u_bond_lane.out_valid));
      // Lane queue: one-hot pointers, busy and done entries in runs from the
      // read pointer, and the second item of every word not done in flight
      assert ($countones(u_biu.g_lane[0].u_bond_lane.alloc_ptr) == 1);
      assert ($countones(u_biu.g_lane[0].u_bond_lane.done_ptr) == 1);
      assert ($countones(u_biu.g_lane[0].u_bond_lane.read_ptr) == 1);
      assert (done_count <= busy_count);
      assert (u_biu.g_lane[0].u_bond_lane.entry_busy == busy_run);
      assert (u_biu.g_lane[0].u_bond_lane.entry_done == done_run);
      assert (index_of(u_biu.g_lane[0].u_bond_lane.alloc_ptr) == read_index + 4'(busy_count));
      assert (index_of(u_biu.g_lane[0].u_bond_lane.done_ptr) == read_index + 4'(done_count));
      assert (5'(busy_count) - 5'(done_count) == pending);
      // Pair intake: one-hot FIFO pointers, room for every beat taken, and
      // the last beat, wherever it is, already marked as taken
      assert ($countones(u_biu.u_pair_intake.read_pointer) == 1);
      assert ($countones(u_biu.u_pair_intake.write_pointer) == 1);
      assert (u_biu.u_pair_intake.fill <= 3'd6);
      assert (int'(pair_write_index)
              == (int'(pair_read_index) + int'(u_biu.u_pair_intake.fill)) % 6);
      assert (pair_items <= 4'd6);
      assert (!u_biu.u_pair_intake.pair_ready || pair_items <= 4'd5);
      assert (!u_biu.pair_done || u_biu.u_pair_intake.last_taken);
      assert (!u_biu.u_pair_intake.last_taken || !u_biu.u_pair_intake.pair_ready);
      assert (!(u_biu.u_pair_intake.port_valid && u_biu.u_pair_intake.port_beat.last)
              || u_biu.u_pair_intake.last_taken);
      assert (!(u_biu.u_pair_intake.read_valid && u_biu.u_pair_intake.read_beat.last)
              || u_biu.u_pair_intake.last_taken);
      assert (!(u_biu.u_pair_intake.check_valid && u_biu.u_pair_intake.check_beat.last)
              || u_biu.u_pair_intake.last_taken);
      assert (!pair_last_queued || u_biu.u_pair_intake.last_taken);
      // Crossbar: one lane, so its turn stays on lane 0
      assert (u_biu.u_scatter_xbar.lane_turn == 1'b0);
    end
  end

endmodule
