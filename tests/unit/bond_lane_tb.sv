// Bonded lane unit testbench

module bond_lane_tb;
  import biu_pkg::*;

  localparam int MAX_WORDS = 65536;
  localparam int MAX_BATCHES = 8;
  localparam int HISTORY = 16;
  localparam int TIMEOUT = 2000;

  // Device under test
  logic                              clk;
  logic                              reset;
  logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k;
  logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0;
  logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt;
  logic                              in_valid;
  logic [63:0]                       in_word;
  logic [47:0]                       in_pos_i;
  logic [47:0]                       in_pos_j;
  logic [47:0]                       in_pos_k;
  logic                              out_valid;
  update_t                           out_i;
  update_t                           out_j;
  update_t                           out_k;
  logic                              out_ready;
  logic                              flag_overflow;
  logic                              flag_zero;
  logic                              busy;

  biu_bond_lane dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .bond_k        (bond_k),
    .bond_r0       (bond_r0),
    .angle_kt      (angle_kt),
    .in_valid      (in_valid),
    .in_word       (in_word),
    .in_pos_i      (in_pos_i),
    .in_pos_j      (in_pos_j),
    .in_pos_k      (in_pos_k),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_j         (out_j),
    .out_k         (out_k),
    .out_ready     (out_ready),
    .flag_overflow (flag_overflow),
    .flag_zero     (flag_zero),
    .busy          (busy)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Vectors from gen_lane_vectors.py
  logic [26:0] table_k  [MAX_BATCHES][TYPES];
  logic [20:0] table_r0 [MAX_BATCHES][TYPES];
  logic [26:0] table_kt [MAX_BATCHES][TYPES];
  int          batch_count;

  int          word_batch [MAX_WORDS];
  logic [63:0] word_data  [MAX_WORDS];
  logic [47:0] word_pos_i [MAX_WORDS];
  logic [47:0] word_pos_j [MAX_WORDS];
  logic [47:0] word_pos_k [MAX_WORDS];
  logic        word_over  [MAX_WORDS];
  logic        word_zero  [MAX_WORDS];
  logic [2:0]  word_mask  [MAX_WORDS];
  logic [62:0] word_force [MAX_WORDS][3];
  int          word_count;

  string vector_dir;

  task automatic read_vectors();
    int    file;
    int    fields;
    string path;
    logic [63:0] value [48];
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/lane";
    end

    path = {vector_dir, "/lane_tables.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    batch_count = 0;
    while (!$feof(file)) begin
      fields = 0;
      for (int n = 0; n < 48; n++) begin
        fields += $fscanf(file, "%h", value[n]);
      end
      if (fields != 48) begin
        break;
      end
      for (int t = 0; t < TYPES; t++) begin
        table_k[batch_count][t] = value[t][26:0];
        table_r0[batch_count][t] = value[TYPES + t][20:0];
        table_kt[batch_count][t] = value[2*TYPES + t][26:0];
      end
      batch_count++;
    end
    $fclose(file);

    path = {vector_dir, "/lane_words.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    word_count = 0;
    while (!$feof(file)) begin
      logic [63:0] batch;
      logic [63:0] over;
      logic [63:0] zero;
      logic [63:0] mask;
      logic [63:0] force_i;
      logic [63:0] force_j;
      logic [63:0] force_k;
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", batch, word_data[word_count],
                       word_pos_i[word_count], word_pos_j[word_count], word_pos_k[word_count],
                       over, zero, mask, force_i, force_j, force_k);
      if (fields != 11) begin
        break;
      end
      word_batch[word_count] = int'(batch);
      word_over[word_count] = over[0];
      word_zero[word_count] = zero[0];
      word_mask[word_count] = mask[2:0];
      word_force[word_count][0] = force_i[62:0];
      word_force[word_count][1] = force_j[62:0];
      word_force[word_count][2] = force_k[62:0];
      word_count++;
    end
    $fclose(file);
    $display("bond_lane_tb: %0d table sets, %0d words from %s", batch_count, word_count, vector_dir);
    if (word_count == 0 || batch_count == 0) begin
      $display("FAIL: no vectors");
      $finish;
    end
  endtask

  // Scoreboard state, updated at the rising edge
  int      cycle;
  int      next_word;
  int      next_pop;
  int      outstanding;
  int      errors;
  int      checked_updates;
  int      words_dropped;
  int      last_progress;
  int      issued_at [HISTORY];
  logic    zero_seen [HISTORY];
  logic    over_seen [HISTORY];
  int      batch;
  int      reset_cycles;
  int      ready_mode;
  int      reset_word;
  int      first_issue;
  int      first_output;

  task automatic report_error(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [62:0] update_force(update_t update);
    return {update.z, update.y, update.x};
  endfunction

  task automatic check_update(int word, int slot, update_t update, string name);
    logic [7:0] index;
    index = word_data[word][8*slot +: 8];
    if (update.valid !== word_mask[word][slot]) begin
      report_error($sformatf("word %0d update %s valid %b, expected %b", word, name, update.valid,
                             word_mask[word][slot]));
    end else if (update.valid) begin
      checked_updates++;
      if (update.index !== index) begin
        report_error($sformatf("word %0d update %s index %0d, expected %0d", word, name, update.index, index));
      end
      if (update_force(update) !== word_force[word][slot]) begin
        report_error($sformatf("word %0d update %s force %h, expected %h", word, name, update_force(update),
                               word_force[word][slot]));
      end
    end
  endtask

  // Check outputs and flags against the words issued
  always @(posedge clk) begin
    int slot_a;
    int slot_b;
    int word_a;
    int word_b;
    if (reset) begin
      for (int n = 0; n < HISTORY; n++) begin
        issued_at[n] = -1;
        zero_seen[n] = 1'b0;
        over_seen[n] = 1'b0;
      end
      if (reset_cycles > 1 && (out_valid || busy || flag_overflow || flag_zero)) begin
        report_error("lane not idle in reset");
      end
      next_pop = next_word;
      outstanding = 0;
    end else begin
      // an overflow pulse comes two cycles after the word for a, three for b
      slot_a = (cycle + HISTORY - 2) % HISTORY;
      slot_b = (cycle + HISTORY - 3) % HISTORY;
      word_a = issued_at[slot_a];
      word_b = issued_at[slot_b];
      if (flag_overflow === 1'b1) begin
        if (word_a >= 0) begin
          over_seen[slot_a] = 1'b1;
        end else if (word_b >= 0) begin
          over_seen[slot_b] = 1'b1;
        end else begin
          report_error("flag_overflow without a word");
        end
      end else if (flag_overflow !== 1'b0) begin
        report_error("flag_overflow unknown");
      end
      if (word_b >= 0 && over_seen[slot_b] !== word_over[word_b]) begin
        report_error($sformatf("flag_overflow %b for word %0d, expected %b", over_seen[slot_b], word_b,
                               word_over[word_b]));
      end

      // a zero pulse comes five cycles after the word for a, six for b
      slot_a = (cycle + HISTORY - 5) % HISTORY;
      slot_b = (cycle + HISTORY - 6) % HISTORY;
      word_a = issued_at[slot_a];
      word_b = issued_at[slot_b];
      if (flag_zero === 1'b1) begin
        if (word_a >= 0) begin
          zero_seen[slot_a] = 1'b1;
        end else if (word_b >= 0) begin
          zero_seen[slot_b] = 1'b1;
        end else begin
          report_error("flag_zero without a word");
        end
      end else if (flag_zero !== 1'b0) begin
        report_error("flag_zero unknown");
      end
      if (word_b >= 0 && zero_seen[slot_b] !== word_zero[word_b]) begin
        report_error($sformatf("flag_zero %b for word %0d, expected %b", zero_seen[slot_b], word_b,
                               word_zero[word_b]));
      end

      if (busy !== (outstanding > 0)) begin
        report_error($sformatf("busy %b with %0d words outstanding", busy, outstanding));
      end

      if (out_valid === 1'b1 && first_output < 0) begin
        first_output = cycle;
      end
      if (out_valid === 1'b1 && out_ready) begin
        if (next_pop >= next_word) begin
          report_error("output without a word");
        end else begin
          check_update(next_pop, 0, out_i, "i");
          check_update(next_pop, 1, out_j, "j");
          check_update(next_pop, 2, out_k, "k");
        end
        next_pop++;
        outstanding--;
        last_progress = cycle;
      end else if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
        report_error("out_valid unknown");
      end

      if (in_valid) begin
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        issued_at[cycle % HISTORY] = next_word;
        zero_seen[cycle % HISTORY] = 1'b0;
        over_seen[cycle % HISTORY] = 1'b0;
        next_word++;
        outstanding++;
        last_progress = cycle;
      end else begin
        issued_at[cycle % HISTORY] = -1;
      end
      if (outstanding > LANE_FIFO_DEPTH) begin
        report_error("more words in flight than the queue holds");
      end
    end
    cycle++;
  end

  // Drive inputs between rising edges
  task automatic load_tables(int index);
    for (int t = 0; t < TYPES; t++) begin
      bond_k[t] = table_k[index][t];
      bond_r0[t] = table_r0[index][t];
      angle_kt[t] = table_kt[index][t];
    end
  endtask

  task automatic drive_junk();
    in_word = {$urandom, $urandom};
    in_pos_i = 48'({$urandom, $urandom});
    in_pos_j = 48'({$urandom, $urandom});
    in_pos_k = 48'({$urandom, $urandom});
  endtask

  initial begin
    int pause;
    read_vectors();
    cycle = 0;
    next_word = 0;
    next_pop = 0;
    outstanding = 0;
    errors = 0;
    checked_updates = 0;
    words_dropped = 0;
    last_progress = 0;
    batch = 0;
    reset_word = word_count / 3;
    first_issue = -1;
    first_output = -1;
    reset = 1'b1;
    reset_cycles = 0;
    in_valid = 1'b0;
    out_ready = 1'b0;
    ready_mode = 0;
    pause = 0;
    load_tables(0);
    drive_junk();

    repeat (4) begin
      @(negedge clk);
      reset_cycles++;
    end
    reset = 1'b0;
    reset_cycles = 0;

    while (next_pop < word_count) begin
      @(negedge clk);

      // vary the backpressure every 64 cycles
      if (cycle % 64 == 0) begin
        ready_mode = $urandom_range(0, 3);
      end
      case (ready_mode)
        0: out_ready = 1'b1;
        1: out_ready = ($urandom_range(0, 1) == 1);
        2: out_ready = ($urandom_range(0, 9) == 0);
        default: out_ready = (cycle % 64 > 40);
      endcase

      // reset once in mid-traffic and issue in the first cycle after it
      if (reset) begin
        reset_cycles++;
        if (reset_cycles == 3) begin
          reset = 1'b0;
          reset_cycles = 0;
        end
        in_valid = 1'b0;
        drive_junk();
        continue;
      end
      if (reset_word >= 0 && next_word >= reset_word && outstanding >= 4 && !in_valid) begin
        $display("bond_lane_tb: reset with %0d words in flight at cycle %0d", outstanding, cycle);
        words_dropped = next_word - next_pop;
        reset = 1'b1;
        reset_cycles = 1;
        reset_word = -1;
        in_valid = 1'b0;
        drive_junk();
        continue;
      end

      // change tables only while the lane is empty
      if (next_word < word_count && word_batch[next_word] != batch) begin
        in_valid = 1'b0;
        drive_junk();
        if (outstanding == 0 && !busy) begin
          batch = word_batch[next_word];
          load_tables(batch);
          $display("bond_lane_tb: table set %0d from word %0d at cycle %0d", batch, next_word, cycle);
        end
        continue;
      end

      if (pause > 0) begin
        pause--;
      end
      if (!in_valid && pause == 0 && next_word < word_count && outstanding < LANE_FIFO_DEPTH) begin
        in_valid = 1'b1;
        in_word = word_data[next_word];
        in_pos_i = word_pos_i[next_word];
        in_pos_j = word_pos_j[next_word];
        in_pos_k = word_pos_k[next_word];
        if ($urandom_range(0, 3) == 0) begin
          pause = $urandom_range(1, 6);
        end
      end else begin
        in_valid = 1'b0;
        drive_junk();
      end

      if (next_word % 1000 == 0 && in_valid) begin
        $display("bond_lane_tb: word %0d issued at cycle %0d, %0d errors", next_word, cycle, errors);
      end
      if (cycle - last_progress > TIMEOUT) begin
        report_error("no progress");
        break;
      end
    end

    // let the flags of the last words settle
    in_valid = 1'b0;
    out_ready = 1'b1;
    repeat (12) @(negedge clk);
    if (busy || out_valid) begin
      report_error("lane not empty at the end");
    end

    $display("bond_lane_tb: first word out %0d cycles after its input", first_output - first_issue);
    $display("bond_lane_tb: %0d words, %0d dropped by reset, %0d updates compared, %0d cycles",
             word_count, words_dropped, checked_updates, cycle);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors == 0) begin
      $display("PASS: bond lane matches the model");
    end else begin
      $display("FAIL: bond lane, %0d errors", errors);
    end
    $finish;
  end

endmodule
