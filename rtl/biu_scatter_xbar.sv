// Scatter crossbar

module biu_scatter_xbar
  import biu_pkg::*;
#(
  parameter int BONDED_LANES = 2,
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                compute_start,

  input  logic [BONDED_LANES-1:0]             lane_valid,
  input  update_t [BONDED_LANES-1:0]          lane_i,
  input  update_t [BONDED_LANES-1:0]          lane_j,
  input  update_t [BONDED_LANES-1:0]          lane_k,
  output logic [BONDED_LANES-1:0]             lane_ready,

  input  logic                                beat_valid,
  input  update_t                             beat_first,
  input  update_t                             beat_second0,
  input  update_t                             beat_second1,
  output logic                                beat_ready,

  output logic [BANKS-1:0]                    bank_valid,
  output logic [BANKS-1:0][5:0]               bank_entry,
  output logic [BANKS-1:0][3*FORCE_W-1:0]     bank_value,

  output logic                                busy
);

  localparam int VALUE_W = 3 * FORCE_W;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int LANE_W = (BONDED_LANES > 1) ? $clog2(BONDED_LANES) : 1;
  localparam int SOURCES = 6;

  typedef logic [VALUE_W-1:0] value_t;

  // Add updates component by component, modulo 2^21
  function automatic value_t add_value(value_t a, value_t b);
    value_t sum;
    for (int c = 0; c < 3; c++) begin
      sum[c*FORCE_W +: FORCE_W] = a[c*FORCE_W +: FORCE_W] + b[c*FORCE_W +: FORCE_W];
    end
    return sum;
  endfunction

  // Three operands through one carry-save level and one carry-propagate add
  function automatic value_t add_three(value_t a, value_t b, value_t c);
    value_t sum;
    value_t carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    for (int n = 0; n < 3; n++) begin
      carry[n*FORCE_W +: FORCE_W] = {carry[n*FORCE_W +: FORCE_W-1], 1'b0};
    end
    return add_value(sum, carry);
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] rotate(logic [QUEUE_DEPTH-1:0] pointer, logic [2:0] amount);
    logic [2*QUEUE_DEPTH-1:0] doubled;
    doubled = {pointer, pointer} << amount;
    return doubled[2*QUEUE_DEPTH-1:QUEUE_DEPTH];
  endfunction

  // Input registers, with the repeated particles of each group marked
  logic                  bond_in_valid;
  update_t [2:0]         bond_in;
  logic [2:0]            bond_in_repeat;
  logic                  bond_in_free;
  logic                  bond_load;
  logic [LANE_W-1:0]     lane_turn;
  update_t [2:0]         lane_word;
  logic [2:0]            lane_repeat;
  logic [2:0]            lane_kept;
  logic [2:0][2:0]       lane_match;
  logic [BANKS-1:0][1:0] lane_need;
  logic [2:0][2:0]       bond_in_match;
  logic [2:0]            bond_in_kept;
  logic [BANKS-1:0][1:0] bond_in_need;
  logic [2:0][7:0]       last_index;
  logic [2:0]            last_kept;
  logic                  last_live;
  logic                  window_flush;
  logic                  beat_in_valid;
  update_t [2:0]         beat_in;
  logic [2:0]            beat_in_repeat;
  logic                  beat_in_free;
  logic                  beat_load;
  update_t [2:0]         beat_word;
  logic [2:0]            beat_repeat;
  logic [2:0]            beat_word_kept;
  logic [BANKS-1:0][1:0] beat_word_need;
  logic [2:0]            beat_in_kept;
  logic [BANKS-1:0][1:0] beat_in_need;
  logic                  bond_in_clk;
  logic                  beat_in_clk;

  // Accept stage
  logic                  bond_first;
  value_t [2:0]          bond_merged;
  value_t [2:0]          beat_merged;
  logic [BANKS-1:0][1:0] need_bond;
  logic [BANKS-1:0][1:0] need_beat;
  logic [BANKS-1:0][2:0] need_both;
  logic [BANKS-1:0][6:0] room;
  logic                  bond_fits_first;
  logic                  beat_fits_first;
  logic                  bond_fits_behind;
  logic                  beat_fits_behind;
  logic                  take_bond;
  logic                  take_beat;

  // Combining stage
  logic                  stage_bond_valid;
  logic [2:0]            stage_bond_kept;
  logic [2:0][7:0]       stage_bond_index;
  value_t [2:0]          stage_bond_value;
  logic [2:0][2:0]       stage_match;
  logic                  stage_beat_valid;
  logic [2:0]            stage_beat_kept;
  logic [2:0][7:0]       stage_beat_index;
  value_t [2:0]          stage_beat_value;
  logic                  stage_bond_clk;
  logic                  stage_beat_clk;
  value_t [2:0]          held_value;
  value_t [2:0]          bond_sum;

  // Window of the previous word
  logic [2:0]            window_valid;
  logic [2:0][7:0]       window_index;
  value_t [2:0]          window_value;
  logic [2:0]            window_evict;
  logic                  window_clk;

  // Queue writes
  logic [SOURCES-1:0]                  write_valid;
  logic [SOURCES-1:0][7:0]             write_index;
  value_t [SOURCES-1:0]                write_data;

  // Queues
  logic [BANKS-1:0][COUNT_W-1:0]       reserved;
  logic [BANKS-1:0][COUNT_W-1:0]       queue_count;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]   write_pointer;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]   read_pointer;
  logic [BANKS-1:0][2:0]               write_count;
  logic [BANKS-1:0][SOURCES-1:0]       source_hit;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][SOURCES-1:0] row_select;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]   row_load;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]   row_clk;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][5:0] row_entry_next;
  value_t [BANKS-1:0][QUEUE_DEPTH-1:0] row_value_next;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][5:0] row_entry;
  value_t [BANKS-1:0][QUEUE_DEPTH-1:0] row_value;
  logic [BANKS-1:0][2:0]               accept_need;

  // Mark slots that repeat a particle of the same group: bit 0 for slot 1
  // equal to slot 0, bit 1 for slot 2 equal to slot 0, bit 2 for slot 2
  // equal to slot 1. They are found on the way into the input registers to
  // keep the compares off the accept path.
  function automatic logic [2:0] repeats(update_t [2:0] word);
    logic [2:0] found;
    found[0] = word[0].valid && word[1].valid && (word[1].index == word[0].index);
    found[1] = word[0].valid && word[2].valid && (word[2].index == word[0].index);
    found[2] = word[1].valid && word[2].valid && (word[2].index == word[1].index);
    return found;
  endfunction

  // Take bonded words in word order, alternating between lanes
  always_comb begin
    lane_word[0] = lane_i[lane_turn];
    lane_word[1] = lane_j[lane_turn];
    lane_word[2] = lane_k[lane_turn];
    lane_repeat = repeats(lane_word);
    lane_kept[0] = lane_word[0].valid;
    lane_kept[1] = lane_word[1].valid && !lane_repeat[0];
    lane_kept[2] = lane_word[2].valid && !lane_repeat[1] && !lane_repeat[2];
  end

  // Match each word with the word before it, which the window holds when
  // this word reaches the combining stage. A flush in between empties the
  // window, so it clears the matches.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int r = 0; r < 3; r++) begin
        lane_match[s][r] = lane_kept[s] && last_kept[r] && (lane_word[s].index == last_index[r])
                        && last_live && !window_flush;
      end
    end
  end

  // Count the queue rows the word needs in each bank: one for every particle
  // that neither repeats in the word nor sits in the window
  function automatic logic [BANKS-1:0][1:0] bank_need(update_t [2:0] word, logic [2:0] fresh);
    logic [BANKS-1:0][1:0] need;
    for (int b = 0; b < BANKS; b++) begin
      need[b] = '0;
      for (int s = 0; s < 3; s++) begin
        need[b] = need[b] + 2'(fresh[s] && (word[s].index[1:0] == 2'(b)));
      end
    end
    return need;
  endfunction

  always_comb begin
    logic [2:0] fresh;
    for (int s = 0; s < 3; s++) begin
      fresh[s] = lane_kept[s] && !(|lane_match[s]);
    end
    lane_need = bank_need(lane_word, fresh);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_live <= 1'b0;
    end else if (bond_load) begin
      last_live <= 1'b1;
    end else if (window_flush) begin
      last_live <= 1'b0;
    end
  end

  always_ff @(posedge bond_in_clk) begin
    for (int s = 0; s < 3; s++) begin
      last_index[s] <= lane_word[s].index;
    end
    last_kept <= lane_kept;
  end

  assign bond_in_free = !bond_in_valid || take_bond;
  assign bond_load = lane_valid[lane_turn] && bond_in_free;

  always_comb begin
    lane_ready = '0;
    lane_ready[lane_turn] = bond_in_free;
  end

  always_ff @(posedge clk) begin
    if (reset || compute_start) begin
      lane_turn <= '0;
    end else if (bond_load && BONDED_LANES > 1) begin
      lane_turn <= LANE_W'((int'(lane_turn) + 1) % BONDED_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bond_in_valid <= 1'b0;
    end else if (bond_in_free) begin
      bond_in_valid <= lane_valid[lane_turn];
    end
  end

  biu_clock_gate u_bond_in_gate (
    .clk         (clk),
    .enable      (bond_load || reset),
    .test_enable (scan_en),
    .gated_clk   (bond_in_clk)
  );

  always_ff @(posedge bond_in_clk) begin
    bond_in <= lane_word;
    bond_in_repeat <= lane_repeat;
    bond_in_match <= lane_match;
    bond_in_kept <= lane_kept;
    bond_in_need <= lane_need;
  end

  // Take pair beats from the intake
  assign beat_in_free = !beat_in_valid || take_beat;
  assign beat_load = beat_valid && beat_in_free;
  assign beat_ready = beat_in_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_in_valid <= 1'b0;
    end else if (beat_in_free) begin
      beat_in_valid <= beat_valid;
    end
  end

  biu_clock_gate u_beat_in_gate (
    .clk         (clk),
    .enable      (beat_load || reset),
    .test_enable (scan_en),
    .gated_clk   (beat_in_clk)
  );

  always_comb begin
    beat_word = {beat_second1, beat_second0, beat_first};
    beat_repeat = repeats(beat_word);
    beat_word_kept[0] = beat_word[0].valid;
    beat_word_kept[1] = beat_word[1].valid && !beat_repeat[0];
    beat_word_kept[2] = beat_word[2].valid && !beat_repeat[1] && !beat_repeat[2];
    beat_word_need = bank_need(beat_word, beat_word_kept);
  end

  always_ff @(posedge beat_in_clk) begin
    beat_in <= beat_word;
    beat_in_repeat <= beat_repeat;
    beat_in_kept <= beat_word_kept;
    beat_in_need <= beat_word_need;
  end

  // Merge repeated particles of the word into their first slot
  always_comb begin
    bond_merged[0] = add_three(bond_in[0][VALUE_W-1:0], bond_in_repeat[0] ? bond_in[1][VALUE_W-1:0] : '0,
                               bond_in_repeat[1] ? bond_in[2][VALUE_W-1:0] : '0);
    bond_merged[1] = add_value(bond_in[1][VALUE_W-1:0], bond_in_repeat[2] ? bond_in[2][VALUE_W-1:0] : '0);
    bond_merged[2] = bond_in[2][VALUE_W-1:0];
  end

  // Merge repeated particles of the beat
  always_comb begin
    beat_merged[0] = add_three(beat_in[0][VALUE_W-1:0], beat_in_repeat[0] ? beat_in[1][VALUE_W-1:0] : '0,
                               beat_in_repeat[1] ? beat_in[2][VALUE_W-1:0] : '0);
    beat_merged[1] = add_value(beat_in[1][VALUE_W-1:0], beat_in_repeat[2] ? beat_in[2][VALUE_W-1:0] : '0);
    beat_merged[2] = beat_in[2][VALUE_W-1:0];
  end

  // Queue rows each waiting group needs per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      need_bond[b] = bond_in_valid ? bond_in_need[b] : 2'd0;
      need_beat[b] = beat_in_valid ? beat_in_need[b] : 2'd0;
      need_both[b] = 3'(need_bond[b]) + 3'(need_beat[b]);
    end
  end

  // Room for n more rows in each bank. A held window reserves up to three
  // rows of a bank and the word waiting behind it up to three more, so the
  // queue depth must be at least 6 or that word can wait forever.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int n = 0; n < 7; n++) begin
        room[b][n] = (int'(reserved[b]) + n) <= QUEUE_DEPTH;
      end
    end
  end

  // The group that goes second leaves alone the banks that the first needs
  always_comb begin
    bond_fits_first = 1'b1;
    beat_fits_first = 1'b1;
    bond_fits_behind = 1'b1;
    beat_fits_behind = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      bond_fits_first = bond_fits_first && room[b][3'(need_bond[b])];
      beat_fits_first = beat_fits_first && room[b][3'(need_beat[b])];
      bond_fits_behind = bond_fits_behind && ((need_bond[b] == 2'd0) || room[b][need_both[b]]);
      beat_fits_behind = beat_fits_behind && ((need_beat[b] == 2'd0) || room[b][need_both[b]]);
    end
  end

  assign take_bond = bond_in_valid && (bond_first ? bond_fits_first : bond_fits_behind);
  assign take_beat = beat_in_valid && (bond_first ? beat_fits_behind : beat_fits_first);

  // Alternate the first group every cycle
  always_ff @(posedge clk) begin
    if (reset || compute_start) begin
      bond_first <= 1'b0;
    end else begin
      bond_first <= !bond_first;
    end
  end

  // Combining stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_bond_valid <= 1'b0;
      stage_beat_valid <= 1'b0;
    end else begin
      stage_bond_valid <= take_bond;
      stage_beat_valid <= take_beat;
    end
  end

  biu_clock_gate u_stage_bond_gate (
    .clk         (clk),
    .enable      (take_bond || reset),
    .test_enable (scan_en),
    .gated_clk   (stage_bond_clk)
  );

  always_ff @(posedge stage_bond_clk) begin
    for (int s = 0; s < 3; s++) begin
      stage_bond_index[s] <= bond_in[s].index;
    end
    stage_bond_kept <= bond_in_kept;
    stage_bond_value <= bond_merged;
    stage_match <= bond_in_match;
  end

  biu_clock_gate u_stage_beat_gate (
    .clk         (clk),
    .enable      (take_beat || reset),
    .test_enable (scan_en),
    .gated_clk   (stage_beat_clk)
  );

  always_ff @(posedge stage_beat_clk) begin
    for (int s = 0; s < 3; s++) begin
      stage_beat_index[s] <= beat_in[s].index;
    end
    stage_beat_kept <= beat_in_kept;
    stage_beat_value <= beat_merged;
  end

  // Add the matching window entry to each slot of the word
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      held_value[s] = '0;
      for (int r = 0; r < 3; r++) begin
        held_value[s] = held_value[s] | (stage_match[s][r] ? window_value[r] : '0);
      end
      bond_sum[s] = add_value(stage_bond_value[s], held_value[s]);
    end
  end

  // Evict window entries that the next word misses, or all on a gap
  assign window_flush = !stage_bond_valid && !bond_in_valid;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      if (stage_bond_valid) begin
        window_evict[r] = window_valid[r] && !(stage_match[0][r] || stage_match[1][r] || stage_match[2][r]);
      end else begin
        window_evict[r] = window_valid[r] && window_flush;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
    end else if (stage_bond_valid) begin
      window_valid <= stage_bond_kept;
    end else begin
      window_valid <= window_valid & ~window_evict;
    end
  end

  biu_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (stage_bond_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_index <= stage_bond_index;
    window_value <= bond_sum;
  end

  // Collect the six queue writes
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      write_valid[r] = window_evict[r];
      write_index[r] = window_index[r];
      write_data[r] = window_value[r];
      write_valid[3+r] = stage_beat_valid && stage_beat_kept[r];
      write_index[3+r] = stage_beat_index[r];
      write_data[3+r] = stage_beat_value[r];
    end
  end

  // Place each bank's writes in consecutive rows from the write pointer
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] rank;
      logic [QUEUE_DEPTH-1:0] row;
      rank = '0;
      row_select[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        source_hit[b][s] = write_valid[s] && (write_index[s][1:0] == 2'(b));
        row = rotate(write_pointer[b], rank);
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          row_select[b][e][s] = source_hit[b][s] && row[e];
        end
        rank = rank + 3'(source_hit[b][s]);
      end
      write_count[b] = rank;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        row_load[b][e] = |row_select[b][e];
        row_entry_next[b][e] = '0;
        row_value_next[b][e] = '0;
        for (int s = 0; s < SOURCES; s++) begin
          row_entry_next[b][e] = row_entry_next[b][e] | (row_select[b][e][s] ? write_index[s][7:2] : '0);
          row_value_next[b][e] = row_value_next[b][e] | (row_select[b][e][s] ? write_data[s] : '0);
        end
      end
    end
  end

  // Queue rows
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_row
      biu_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_load[b][e] || reset),
        .test_enable (scan_en),
        .gated_clk   (row_clk[b][e])
      );

      always_ff @(posedge row_clk[b][e]) begin
        row_entry[b][e] <= row_entry_next[b][e];
        row_value[b][e] <= row_value_next[b][e];
      end
    end
  end

  // Issue one update per bank per cycle from the head row
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = queue_count[b] != '0;
      bank_entry[b] = '0;
      bank_value[b] = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        bank_entry[b] = bank_entry[b] | (read_pointer[b][e] ? row_entry[b][e] : '0);
        bank_value[b] = bank_value[b] | (read_pointer[b][e] ? row_value[b][e] : '0);
      end
    end
  end

  // Reserve rows at accept time and free them as the bank takes them
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      accept_need[b] = (take_bond ? 3'(need_bond[b]) : 3'd0) + (take_beat ? 3'(need_beat[b]) : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BANKS; b++) begin
        reserved[b] <= '0;
        queue_count[b] <= '0;
        write_pointer[b] <= QUEUE_DEPTH'(1);
        read_pointer[b] <= QUEUE_DEPTH'(1);
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        reserved[b] <= reserved[b] + COUNT_W'(accept_need[b]) - COUNT_W'(bank_valid[b]);
        queue_count[b] <= queue_count[b] + COUNT_W'(write_count[b]) - COUNT_W'(bank_valid[b]);
        write_pointer[b] <= rotate(write_pointer[b], write_count[b]);
        if (bank_valid[b]) begin
          read_pointer[b] <= rotate(read_pointer[b], 3'd1);
        end
      end
    end
  end

  always_comb begin
    busy = bond_in_valid || beat_in_valid || stage_bond_valid || stage_beat_valid || (|window_valid);
    for (int b = 0; b < BANKS; b++) begin
      busy = busy || bank_valid[b];
    end
  end

endmodule
