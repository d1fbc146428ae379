// Crossbar, bank and drain testbench

module tb_scatter;
  import biu_pkg::*;

  localparam int LANES = 2;
  localparam int VALUE_W = 3 * FORCE_W;
  localparam int TIMEOUT = 20000;

  typedef struct {
    update_t first;
    update_t second;
    update_t third;
  } group_t;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic compute_start = 1'b0;
  logic drain_start = 1'b0;

  always #5 clk = !clk;

  // Sources
  logic [LANES-1:0]                 lane_valid;
  update_t [LANES-1:0]              lane_i;
  update_t [LANES-1:0]              lane_j;
  update_t [LANES-1:0]              lane_k;
  logic [LANES-1:0]                 lane_ready;
  logic                             beat_valid;
  update_t                          beat_first;
  update_t                          beat_second0;
  update_t                          beat_second1;
  logic                             beat_ready;

  // Crossbar to banks
  logic [BANKS-1:0]                 bank_valid;
  logic [BANKS-1:0][5:0]            bank_entry;
  logic [BANKS-1:0][VALUE_W-1:0]    bank_value;
  logic                             xbar_busy;

  // Banks and drain
  logic [BANKS-1:0]                 drain_req;
  logic [5:0]                       drain_entry;
  logic [BANKS-1:0][VALUE_W-1:0]    drain_data;
  logic [BANKS-1:0]                 rf_ren;
  logic [BANKS-1:0][5:0]            rf_raddr;
  logic [BANKS-1:0][63:0]           rf_rdata;
  logic [BANKS-1:0]                 rf_wen;
  logic [BANKS-1:0][5:0]            rf_waddr;
  logic [BANKS-1:0][63:0]           rf_wdata;
  logic [BANKS-1:0]                 clear_done;
  logic [BANKS-1:0]                 bank_busy;
  logic                             force_valid;
  logic [PARTICLE_W-1:0]            force_index;
  logic [63:0]                      force_data;
  logic                             force_last;
  logic                             force_ready;
  logic                             force_last_xfer;
  logic                             drain_busy;

  biu_scatter_xbar #(
    .BONDED_LANES (LANES)
  ) u_xbar (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .lane_valid    (lane_valid),
    .lane_i        (lane_i),
    .lane_j        (lane_j),
    .lane_k        (lane_k),
    .lane_ready    (lane_ready),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_second0  (beat_second0),
    .beat_second1  (beat_second1),
    .beat_ready    (beat_ready),
    .bank_valid    (bank_valid),
    .bank_entry    (bank_entry),
    .bank_value    (bank_value),
    .busy          (xbar_busy)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    biu_acc_bank u_bank (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .in_valid    (bank_valid[b]),
      .in_entry    (bank_entry[b]),
      .in_value    (bank_value[b]),
      .drain_req   (drain_req[b]),
      .drain_entry (drain_entry),
      .drain_data  (drain_data[b]),
      .rf_ren      (rf_ren[b]),
      .rf_raddr    (rf_raddr[b]),
      .rf_rdata    (rf_rdata[b]),
      .rf_wen      (rf_wen[b]),
      .rf_waddr    (rf_waddr[b]),
      .rf_wdata    (rf_wdata[b]),
      .clear_done  (clear_done[b]),
      .busy        (bank_busy[b])
    );

    biu_regfile u_regfile (
      .clk   (clk),
      .ren   (rf_ren[b]),
      .raddr (rf_raddr[b]),
      .rdata (rf_rdata[b]),
      .wen   (rf_wen[b]),
      .waddr (rf_waddr[b]),
      .wdata (rf_wdata[b])
    );
  end

  biu_force_drain u_drain (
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
    .busy            (drain_busy)
  );

  // Scoreboard and counters
  logic [FORCE_W-1:0] expected [256][3];
  group_t lane_queue [LANES][$];
  group_t beat_queue [$];
  int errors = 0;
  int updates = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int corrupt = 0;
  int lane_wait [LANES];
  int beat_wait = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  function automatic update_t make_update(int index, bit valid);
    update_t u;
    u.valid = valid;
    u.index = 8'(index);
    u.x = FORCE_W'($urandom);
    u.y = FORCE_W'($urandom);
    u.z = FORCE_W'($urandom);
    return u;
  endfunction

  function automatic void expect_update(update_t u);
    if (u.valid) begin
      expected[u.index][0] += u.x;
      expected[u.index][1] += u.y;
      expected[u.index][2] += u.z;
      updates++;
    end
  endfunction

  // Lane outputs, word n from lane n mod 2, with random gaps
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic present;
      if (lane_valid[l] && lane_ready[l]) begin
        void'(lane_queue[l].pop_front());
        lane_wait[l] = ($urandom_range(99) < gap_percent) ? $urandom_range(3) + 1 : 0;
      end else if (lane_wait[l] > 0) begin
        lane_wait[l] = lane_wait[l] - 1;
      end
      present = (lane_queue[l].size() > 0) && (lane_wait[l] == 0);
      lane_valid[l] <= present;
      lane_i[l] <= present ? lane_queue[l][0].first : '0;
      lane_j[l] <= present ? lane_queue[l][0].second : '0;
      lane_k[l] <= present ? lane_queue[l][0].third : '0;
    end
  end

  // Pair beats with random gaps
  always_ff @(posedge clk) begin
    logic present;
    if (beat_valid && beat_ready) begin
      void'(beat_queue.pop_front());
      beat_wait = ($urandom_range(99) < gap_percent) ? $urandom_range(3) + 1 : 0;
    end else if (beat_wait > 0) begin
      beat_wait = beat_wait - 1;
    end
    present = (beat_queue.size() > 0) && (beat_wait == 0);
    beat_valid <= present;
    beat_first <= present ? beat_queue[0].first : '0;
    beat_second0 <= present ? beat_queue[0].second : '0;
    beat_second1 <= present ? beat_queue[0].third : '0;
  end

  // Check that every update and drain write lands four cycles after it
  // leaves the crossbar
  logic [BANKS-1:0][3:0]      issue_history;
  logic [BANKS-1:0][3:0][5:0] entry_history;
  logic                       cleared;

  always_ff @(posedge clk) begin
    cleared <= !reset && (&clear_done);
    for (int b = 0; b < BANKS; b++) begin
      issue_history[b] <= {issue_history[b][2:0], bank_valid[b] || drain_req[b]};
      entry_history[b] <= {entry_history[b][2:0], bank_valid[b] ? bank_entry[b] : drain_entry};
      if (cleared) begin
        if (rf_wen[b] != issue_history[b][3]) begin
          error($sformatf("bank %0d write enable %0b, expected %0b", b, rf_wen[b], issue_history[b][3]));
        end else if (rf_wen[b] && (rf_waddr[b] != entry_history[b][3])) begin
          error($sformatf("bank %0d wrote entry %0d, expected %0d", b, rf_waddr[b], entry_history[b][3]));
        end
      end
    end
  end

  // Time the first record from the drain_start cycle, and the last one
  int cycle_count = 0;
  int drain_start_cycle = 0;
  int first_valid_cycle = 0;
  int last_transfer_cycle = 0;
  logic valid_seen;

  always_ff @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (drain_start) begin
      drain_start_cycle <= cycle_count;
      valid_seen <= 1'b0;
    end else if (force_valid && !valid_seen) begin
      first_valid_cycle <= cycle_count;
      valid_seen <= 1'b1;
    end
    if (force_last_xfer) begin
      last_transfer_cycle <= cycle_count;
    end
  end

  // Fill the sources for one step
  task automatic load_step(string mode, int count);
    group_t word;
    group_t beat;
    int p;
    for (int n = 0; n < count; n++) begin
      case (mode)
        "random": begin
          word = '{make_update($urandom_range(255), $urandom_range(9) < 8),
                   make_update($urandom_range(255), $urandom_range(9) < 8),
                   make_update($urandom_range(255), $urandom_range(9) < 8)};
          beat = '{make_update($urandom_range(255), $urandom_range(9) < 8),
                   make_update($urandom_range(255), $urandom_range(9) < 8),
                   make_update($urandom_range(255), $urandom_range(9) < 8)};
        end
        "few": begin
          word = '{make_update($urandom_range(7), $urandom_range(9) < 8),
                   make_update($urandom_range(7), $urandom_range(9) < 8),
                   make_update($urandom_range(7), $urandom_range(9) < 8)};
          beat = '{make_update($urandom_range(7), $urandom_range(9) < 8),
                   make_update($urandom_range(7), $urandom_range(9) < 8),
                   make_update($urandom_range(7), $urandom_range(9) < 8)};
        end
        "banks": begin
          word = '{make_update(4 * n, 1), make_update(4 * n + 1, 1), make_update(4 * n + 2, 1)};
          beat = '{make_update(4 * n + 3, 1), make_update(4 * n + 128, 1), make_update(4 * n + 129, 1)};
        end
        "particle": begin
          word = '{make_update(7, 1), make_update($urandom_range(255), 1), make_update($urandom_range(255), 1)};
          beat = '{make_update(7, 1), make_update($urandom_range(255), 1), make_update($urandom_range(255), 1)};
        end
        "six": begin
          p = (n / 16) * 37 + 9;
          word = '{make_update(p, 1), make_update(p, 1), make_update(p, 1)};
          beat = '{make_update(p, 1), make_update(p, 1), make_update(p, 1)};
        end
        "chain": begin
          word = '{make_update(n, 1), make_update(n + 1, 1), make_update(n + 2, 1)};
          beat = '{make_update(n, 1), make_update(n + 65, 1), make_update(n + 130, 1)};
        end
        "flood": begin
          word = '{make_update(4 * $urandom_range(63), 1), make_update(4 * $urandom_range(63), 1),
                   make_update(4 * $urandom_range(63), 1)};
          beat = '{make_update(4 * $urandom_range(63), 1), make_update(4 * $urandom_range(63), 1),
                   make_update(4 * $urandom_range(63), 1)};
        end
        "pairs": begin
          word = '{make_update(n, 0), make_update(n + 1, 0), make_update(n + 2, 0)};
          beat = '{make_update(4 * $urandom_range(63), 1), make_update(4 * $urandom_range(63), 1),
                   make_update(4 * $urandom_range(63), 1)};
        end
        "onebank": begin
          word = '{make_update(4 * n, 1), make_update(4 * n + 4, 1), make_update(4 * n + 8, 1)};
          beat = '{make_update(4 * n, 1), make_update(4 * n + 84, 1), make_update(4 * n + 168, 1)};
        end
        default: begin
          $display("FAIL: scatter, unknown mode %s", mode);
          $finish;
        end
      endcase
      expect_update(word.first);
      expect_update(word.second);
      expect_update(word.third);
      expect_update(beat.first);
      expect_update(beat.second);
      expect_update(beat.third);
      lane_queue[n % LANES].push_back(word);
      beat_queue.push_back(beat);
    end
  endtask

  // Run one step: updates, then the drain with its checks
  task automatic run_step(string mode, int count, int gaps, int ready);
    int cycles;
    int first_record;
    int received;
    logic [63:0] want;

    for (int p = 0; p < 256; p++) begin
      for (int c = 0; c < 3; c++) begin
        expected[p][c] = '0;
      end
    end
    gap_percent = gaps;
    ready_percent = ready;

    @(posedge clk);
    compute_start <= 1'b1;
    @(posedge clk);
    compute_start <= 1'b0;
    load_step(mode, count);

    // Wait for every update to reach its bank
    cycles = 0;
    while ((lane_queue[0].size() + lane_queue[1].size() + beat_queue.size() > 0)
           || (|lane_valid) || beat_valid || xbar_busy || (|bank_busy)) begin
      @(posedge clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        $display("FAIL: scatter, %s step did not finish", mode);
        $finish;
      end
    end
    $display("tb_scatter: %-8s %4d words and beats, %5d cycles to idle", mode, count, cycles);

    if (corrupt != 0) begin
      expected[5][0][0] = !expected[5][0][0];
    end

    // Drain and compare every record
    drain_start <= 1'b1;
    @(posedge clk);
    drain_start <= 1'b0;
    received = 0;
    cycles = 0;
    while (received < 256) begin
      @(negedge clk);
      force_ready = ($urandom_range(99) < ready_percent);
      @(posedge clk);
      cycles++;
      if (force_valid && force_ready) begin
        want = {1'b0, expected[received][2], expected[received][1], expected[received][0]};
        if (force_index != 8'(received)) begin
          error($sformatf("record %0d has index %0d", received, force_index));
        end
        if (force_data != want) begin
          error($sformatf("particle %0d force %h, expected %h", received, force_data, want));
        end
        if (force_last != (received == 255)) begin
          error($sformatf("force_last %0b on record %0d", force_last, received));
        end
        if (force_last_xfer != (received == 255)) begin
          error($sformatf("force_last_xfer %0b on record %0d", force_last_xfer, received));
        end
        received++;
      end
      if (cycles > TIMEOUT) begin
        $display("FAIL: scatter, %s drain did not finish", mode);
        $finish;
      end
    end
    first_record = first_valid_cycle - drain_start_cycle;
    if (first_record != 6) begin
      error($sformatf("first record %0d cycles after drain_start, expected 6", first_record));
    end
    @(posedge clk);
    if (ready == 100 && last_transfer_cycle - first_valid_cycle != 255) begin
      error($sformatf("drain took %0d cycles from the first record, expected 256",
                      last_transfer_cycle - first_valid_cycle + 1));
    end
    if (force_valid || drain_busy) begin
      error("drain still busy after the last record");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    force_ready = 1'b1;
    lane_wait = '{0, 0};
    lane_valid = '0;
    beat_valid = 1'b0;

    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // Wait for the bank clear
    repeat (2) @(posedge clk);
    if (&clear_done) begin
      error("clear_done high before the clear");
    end
    while (!(&clear_done)) begin
      @(posedge clk);
    end

    run_step("chain", 256, 0, 100);
    run_step("random", 600, 30, 70);
    run_step("banks", 256, 0, 100);
    run_step("particle", 400, 0, 100);
    run_step("six", 300, 0, 50);
    run_step("few", 800, 20, 80);
    run_step("onebank", 256, 0, 100);
    run_step("flood", 300, 0, 100);
    run_step("pairs", 300, 0, 100);
    run_step("random", 2000, 0, 100);
    run_step("few", 1000, 50, 30);

    if (errors == 0) begin
      $display("PASS: scatter, %0d updates in 11 steps", updates);
    end else begin
      $display("FAIL: scatter, %0d errors", errors);
    end
    $finish;
  end

endmodule
