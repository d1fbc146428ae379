// Crossbar against mutant 4

module xbar_equivalence
  import biu_pkg::*;
(
  input logic            clk,
  input logic            reset,
  input logic            scan_en,
  input logic            compute_start,
  input logic [0:0]      lane_valid,
  input update_t [0:0]   lane_i,
  input update_t [0:0]   lane_j,
  input update_t [0:0]   lane_k,
  input logic            beat_valid,
  input update_t         beat_first,
  input update_t         beat_second0,
  input update_t         beat_second1
);

  localparam int DEPTH = 6;
  localparam int MUTATED_BANK = 2;

  // Compare one value bit, which the sby script ties to a free constant, so the proof holds for
  // every bit. Rows only copy values, so one bit at a time is exact and much faster to solve.
  logic [5:0] value_bit;

  logic [0:0]                       lane_ready [2];
  logic                             beat_ready [2];
  logic [BANKS-1:0]                 bank_valid [2];
  logic [BANKS-1:0][5:0]            bank_entry [2];
  logic [BANKS-1:0][3*FORCE_W-1:0]  bank_value [2];
  logic                             busy [2];

  biu_scatter_xbar #(.BONDED_LANES(1)) u_real (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .lane_valid    (lane_valid),
    .lane_i        (lane_i),
    .lane_j        (lane_j),
    .lane_k        (lane_k),
    .lane_ready    (lane_ready[0]),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_second0  (beat_second0),
    .beat_second1  (beat_second1),
    .beat_ready    (beat_ready[0]),
    .bank_valid    (bank_valid[0]),
    .bank_entry    (bank_entry[0]),
    .bank_value    (bank_value[0]),
    .busy          (busy[0])
  );

  biu_scatter_xbar_mutant #(.BONDED_LANES(1)) u_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .lane_valid    (lane_valid),
    .lane_i        (lane_i),
    .lane_j        (lane_j),
    .lane_k        (lane_k),
    .lane_ready    (lane_ready[1]),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_second0  (beat_second0),
    .beat_second1  (beat_second1),
    .beat_ready    (beat_ready[1]),
    .bank_valid    (bank_valid[1]),
    .bank_entry    (bank_entry[1]),
    .bank_value    (bank_value[1]),
    .busy          (busy[1])
  );

  function automatic logic [DEPTH-1:0] rotate(logic [DEPTH-1:0] pointer, logic [2:0] amount);
    logic [2*DEPTH-1:0] doubled;
    doubled = {pointer, pointer} << amount;
    return doubled[2*DEPTH-1:DEPTH];
  endfunction

  function automatic bit one_hot(logic [DEPTH-1:0] pointer);
    return pointer != '0 && (pointer & (pointer - 1'b1)) == '0;
  endfunction

  // Count what each bank has reserved and not yet written
  logic [BANKS-1:0][3:0] stage_fresh;
  logic [BANKS-1:0][3:0] window_held;
  logic [BANKS-1:0][3:0] beat_staged;
  logic [BANKS-1:0][3:0] bond_need;
  logic [BANKS-1:0][3:0] beat_need;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_fresh[b] = '0;
      window_held[b] = '0;
      beat_staged[b] = '0;
      bond_need[b] = '0;
      beat_need[b] = '0;
      for (int s = 0; s < 3; s++) begin
        if (u_real.stage_bond_valid && u_real.stage_bond_kept[s] && !(|u_real.stage_match[s])
            && u_real.stage_bond_index[s][1:0] == 2'(b)) begin
          stage_fresh[b] = stage_fresh[b] + 4'd1;
        end
        if (u_real.window_valid[s] && u_real.window_index[s][1:0] == 2'(b)) begin
          window_held[b] = window_held[b] + 4'd1;
        end
        if (u_real.stage_beat_valid && u_real.stage_beat_kept[s] && u_real.stage_beat_index[s][1:0] == 2'(b)) begin
          beat_staged[b] = beat_staged[b] + 4'd1;
        end
        if (u_real.bond_in_kept[s] && !(|u_real.bond_in_match[s]) && u_real.bond_in[s].index[1:0] == 2'(b)) begin
          bond_need[b] = bond_need[b] + 4'd1;
        end
        if (u_real.beat_in_kept[s] && u_real.beat_in[s].index[1:0] == 2'(b)) begin
          beat_need[b] = beat_need[b] + 4'd1;
        end
      end
    end
  end

  // Hold scan_en low, as in functional mode. With it high every clock gate opens, so each
  // queue row reloads in every cycle.
  always_comb begin
    assume (!scan_en);
  end

  // Bound the real crossbar's queues
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      assert (4'(u_real.queue_count[b]) + 4'(u_real.write_count[b]) <= 4'(DEPTH));
      assert ((u_real.read_pointer[b] == '0 && u_real.write_pointer[b] == '0)
              || (one_hot(u_real.read_pointer[b])
                  && u_real.write_pointer[b] == rotate(u_real.read_pointer[b], u_real.queue_count[b])));
      assert (4'(u_real.reserved[b]) == 4'(u_real.queue_count[b]) + stage_fresh[b] + window_held[b] + beat_staged[b]);
      assert (u_real.reserved[b] <= 3'(DEPTH));
      assert (4'(u_real.bond_in_need[b]) == bond_need[b]);
      assert (4'(u_real.beat_in_need[b]) == beat_need[b]);
    end
  end

  // Check the real crossbar's window matches
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int t = 0; t < 3; t++) begin
        if (s != t) begin
          assert (!(u_real.bond_in_kept[s] && u_real.bond_in_kept[t]) || u_real.bond_in[s].index != u_real.bond_in[t].index);
          assert (!(u_real.stage_bond_kept[s] && u_real.stage_bond_kept[t])
                  || u_real.stage_bond_index[s] != u_real.stage_bond_index[t]);
          assert (!(u_real.window_valid[s] && u_real.window_valid[t]) || u_real.window_index[s] != u_real.window_index[t]);
        end
        if (u_real.stage_bond_valid && u_real.stage_match[s][t]) begin
          assert (u_real.stage_bond_kept[s] && u_real.window_valid[t]
                  && u_real.window_index[t] == u_real.stage_bond_index[s]);
        end
        if (u_real.bond_in_valid && u_real.bond_in_match[s][t]) begin
          assert (u_real.bond_in_kept[s]);
          if (u_real.stage_bond_valid) begin
            assert (u_real.stage_bond_kept[t] && u_real.stage_bond_index[t] == u_real.bond_in[s].index);
          end else begin
            assert (u_real.window_valid[t] && u_real.window_index[t] == u_real.bond_in[s].index);
          end
        end
      end
    end
    if (u_real.bond_in_valid) begin
      assert (u_real.last_live && u_real.last_kept == u_real.bond_in_kept);
      for (int s = 0; s < 3; s++) begin
        assert (u_real.last_index[s] == u_real.bond_in[s].index);
      end
    end else if (u_real.stage_bond_valid) begin
      assert (u_real.last_live && u_real.last_kept == u_real.stage_bond_kept);
      for (int s = 0; s < 3; s++) begin
        assert (u_real.last_index[s] == u_real.stage_bond_index[s]);
      end
    end
  end

  // Find the rows of the mutated bank that hold queued updates
  logic [DEPTH-1:0] occupied;

  always_comb begin
    occupied = '0;
    for (int n = 0; n < DEPTH; n++) begin
      if (3'(n) < u_real.queue_count[MUTATED_BANK]) begin
        occupied = occupied | rotate(u_real.read_pointer[MUTATED_BANK], 3'(n));
      end
    end
  end

  // Compare the state, except the free rows of the mutated bank. The sby script cuts write_data
  // of both copies to one free value, so the adders ahead of it drop out.
  always_comb begin
    assume (u_real.write_data == u_mutant.write_data);
    assert (u_real.bond_in_valid == u_mutant.bond_in_valid);
    for (int s = 0; s < 3; s++) begin
      assert (u_real.bond_in[s].valid == u_mutant.bond_in[s].valid);
      assert (u_real.bond_in[s].index == u_mutant.bond_in[s].index);
      assert (u_real.beat_in[s].valid == u_mutant.beat_in[s].valid);
      assert (u_real.beat_in[s].index == u_mutant.beat_in[s].index);
    end
    assert (u_real.bond_in_repeat == u_mutant.bond_in_repeat);
    assert (u_real.bond_in_match == u_mutant.bond_in_match);
    assert (u_real.bond_in_kept == u_mutant.bond_in_kept);
    assert (u_real.bond_in_need == u_mutant.bond_in_need);
    assert (u_real.lane_turn == u_mutant.lane_turn);
    assert (u_real.last_index == u_mutant.last_index);
    assert (u_real.last_kept == u_mutant.last_kept);
    assert (u_real.last_live == u_mutant.last_live);
    assert (u_real.beat_in_valid == u_mutant.beat_in_valid);
    assert (u_real.beat_in_repeat == u_mutant.beat_in_repeat);
    assert (u_real.beat_in_kept == u_mutant.beat_in_kept);
    assert (u_real.beat_in_need == u_mutant.beat_in_need);
    assert (u_real.bond_first == u_mutant.bond_first);
    assert (u_real.stage_bond_valid == u_mutant.stage_bond_valid);
    assert (u_real.stage_beat_valid == u_mutant.stage_beat_valid);
    assert (u_real.stage_bond_index == u_mutant.stage_bond_index);
    assert (u_real.stage_bond_kept == u_mutant.stage_bond_kept);
    assert (u_real.stage_match == u_mutant.stage_match);
    assert (u_real.stage_beat_index == u_mutant.stage_beat_index);
    assert (u_real.stage_beat_kept == u_mutant.stage_beat_kept);
    assert (u_real.window_valid == u_mutant.window_valid);
    assert (u_real.window_index == u_mutant.window_index);
    assert (u_real.reserved == u_mutant.reserved);
    assert (u_real.queue_count == u_mutant.queue_count);
    assert (u_real.write_pointer == u_mutant.write_pointer);
    assert (u_real.read_pointer == u_mutant.read_pointer);
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (b != MUTATED_BANK || occupied[e]) begin
          assert (u_real.row_entry[b][e] == u_mutant.row_entry[b][e]);
          assert (u_real.row_value[b][e][value_bit] == u_mutant.row_value[b][e][value_bit]);
        end
      end
    end
  end

  // Compare the outputs. A bank's entry and value count while its valid is high, because the
  // bank proof shows that a bank ignores them otherwise.
  always_comb begin
    assert (lane_ready[0] == lane_ready[1]);
    assert (beat_ready[0] == beat_ready[1]);
    assert (bank_valid[0] == bank_valid[1]);
    assert (busy[0] == busy[1]);
    for (int b = 0; b < BANKS; b++) begin
      if (bank_valid[0][b]) begin
        assert (bank_entry[0][b] == bank_entry[1][b]);
        assert (bank_value[0][b][value_bit] == bank_value[1][b][value_bit]);
      end
    end
  end

endmodule
