// Pair intake testbench

module tb_pair_intake;
  import biu_pkg::*;

  localparam int TIMEOUT = 20000;

  typedef struct {
    logic [7:0]  first;
    logic [7:0]  second0;
    logic [7:0]  second1;
    logic [47:0] force0;
    logic [47:0] force1;
    logic [1:0]  mask;
    logic        last;
  } beat_t;

  typedef struct {
    update_t first;
    update_t second0;
    update_t second1;
  } result_t;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;
  logic compute_start = 1'b0;
  logic computing = 1'b0;

  always #5 clk = !clk;

  logic                  pair_done;
  logic                  busy;
  logic                  pair_valid;
  logic [7:0]            pair_first;
  logic [7:0]            pair_second0;
  logic [7:0]            pair_second1;
  logic [47:0]           pair_force0;
  logic [47:0]           pair_force1;
  logic [1:0]            pair_mask;
  logic                  pair_last;
  logic                  pair_ready;
  logic                  excl_re;
  logic [7:0]            excl_addr;
  logic [63:0]           excl_rdata;
  logic                  out_valid;
  update_t               out_first;
  update_t               out_second0;
  update_t               out_second1;
  logic                  out_ready;

  // Exclusion list, written by the testbench between steps
  logic                  list_we = 1'b0;
  logic [7:0]            list_addr = '0;
  logic [63:0]           list_wdata = '0;
  logic [63:0]           list [256];

  biu_pair_intake u_intake (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .computing     (computing),
    .pair_done     (pair_done),
    .busy          (busy),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_second0  (pair_second0),
    .pair_second1  (pair_second1),
    .pair_force0   (pair_force0),
    .pair_force1   (pair_force1),
    .pair_mask     (pair_mask),
    .pair_last     (pair_last),
    .pair_ready    (pair_ready),
    .excl_re       (excl_re),
    .excl_addr     (excl_addr),
    .excl_rdata    (excl_rdata),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_second0   (out_second0),
    .out_second1   (out_second1),
    .out_ready     (out_ready)
  );

  biu_sram_sp u_excl_list (
    .clk   (clk),
    .ce    (list_we || excl_re),
    .we    (list_we),
    .addr  (list_we ? list_addr : excl_addr),
    .wdata (list_wdata),
    .rdata (excl_rdata)
  );

  beat_t   beat_queue [$];
  result_t expected [$];
  int      errors = 0;
  int      results = 0;
  int      excluded_pairs = 0;
  int      gap_percent = 0;
  int      ready_percent = 100;
  int      beat_wait = 0;
  int      corrupt = 0;
  int      taken = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, text);
    end
  endtask

  function automatic logic [20:0] extend(logic [15:0] component);
    return {{5{component[15]}}, component};
  endfunction

  function automatic bit is_excluded(logic [7:0] first, logic [7:0] second);
    for (int n = 0; n < 6; n++) begin
      if (list[first][48+n] && list[first][8*n +: 8] == second) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Build the expected updates of a beat
  function automatic void expect_beat(beat_t beat);
    result_t r;
    bit [1:0] survive;
    survive[0] = beat.mask[0] && !is_excluded(beat.first, beat.second0);
    survive[1] = beat.mask[1] && !is_excluded(beat.first, beat.second1);
    excluded_pairs += int'(beat.mask[0] && !survive[0]) + int'(beat.mask[1] && !survive[1]);
    if (survive == 2'b00) begin
      return;
    end
    r.first.valid = 1'b1;
    r.first.index = beat.first;
    r.second0.valid = survive[0];
    r.second0.index = beat.second0;
    r.second1.valid = survive[1];
    r.second1.index = beat.second1;
    for (int c = 0; c < 3; c++) begin
      logic [20:0] f0;
      logic [20:0] f1;
      f0 = extend(beat.force0[16*c +: 16]);
      f1 = extend(beat.force1[16*c +: 16]);
      r.first[21*c +: 21] = (survive[0] ? f0 : 21'd0) + (survive[1] ? f1 : 21'd0);
      r.second0[21*c +: 21] = -f0;
      r.second1[21*c +: 21] = -f1;
    end
    if (corrupt != 0 && results + expected.size() == 3) begin
      r.second1.x[0] = !r.second1.x[0];
    end
    expected.push_back(r);
  endfunction

  // Random list with some partners that the beats will name
  task automatic write_lists();
    for (int p = 0; p < 256; p++) begin
      logic [63:0] entry;
      entry = {$urandom, $urandom};
      for (int n = 0; n < 6; n++) begin
        entry[8*n +: 8] = 8'((p * 7 + n * 13 + $urandom_range(3)) % 256);
      end
      entry[63:54] = '0;
      list[p] = entry;
      @(posedge clk);
      list_we <= 1'b1;
      list_addr <= 8'(p);
      list_wdata <= entry;
    end
    @(posedge clk);
    list_we <= 1'b0;
  endtask

  function automatic logic [7:0] pick_second(logic [7:0] first, int mode);
    int n;
    n = $urandom_range(5);
    case (mode)
      0: return list[first][8*n +: 8];
      1: return first;
      default: return 8'($urandom);
    endcase
  endfunction

  task automatic make_beats(int count, bit full);
    for (int b = 0; b < count; b++) begin
      beat_t beat;
      beat.first = full ? 8'(b) : 8'($urandom);
      beat.second0 = pick_second(beat.first, $urandom_range(9) < 4 ? 0 : ($urandom_range(19) == 0 ? 1 : 2));
      beat.second1 = ($urandom_range(9) == 0) ? beat.second0
                   : pick_second(beat.first, $urandom_range(9) < 4 ? 0 : 2);
      beat.force0 = {$urandom, $urandom};
      beat.force1 = {$urandom, $urandom};
      beat.mask = full ? 2'b11 : 2'($urandom);
      beat.last = (b == count - 1);
      beat_queue.push_back(beat);
    end
  endtask

  // Pair port driver with random gaps
  always_ff @(posedge clk) begin
    logic present;
    if (pair_valid && pair_ready) begin
      expect_beat(beat_queue.pop_front());
      taken++;
      beat_wait = ($urandom_range(99) < gap_percent) ? $urandom_range(3) + 1 : 0;
    end else if (beat_wait > 0) begin
      beat_wait = beat_wait - 1;
    end
    present = (beat_queue.size() > 0) && (beat_wait == 0);
    pair_valid <= present;
    pair_first <= present ? beat_queue[0].first : '0;
    pair_second0 <= present ? beat_queue[0].second0 : '0;
    pair_second1 <= present ? beat_queue[0].second1 : '0;
    pair_force0 <= present ? beat_queue[0].force0 : '0;
    pair_force1 <= present ? beat_queue[0].force1 : '0;
    pair_mask <= present ? beat_queue[0].mask : '0;
    pair_last <= present ? beat_queue[0].last : '0;
    out_ready <= ($urandom_range(99) < ready_percent);
  end

  // Compare every output transfer in order
  always_ff @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (expected.size() == 0) begin
        error("output with no expected beat");
      end else begin
        result_t want;
        want = expected.pop_front();
        if (out_first != want.first || out_second0 != want.second0 || out_second1 != want.second1) begin
          error($sformatf("beat %0d: got %h %h %h, expected %h %h %h", results,
                          out_first, out_second0, out_second1, want.first, want.second0, want.second1));
        end
      end
      results++;
    end
  end

  // Port rules
  logic last_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (compute_start) begin
      last_seen <= 1'b0;
    end else if (pair_valid && pair_ready && pair_last) begin
      last_seen <= 1'b1;
    end
    if (pair_ready && (!computing || last_seen)) begin
      error("pair_ready high outside compute or after the last beat");
    end
    if (pair_done && !last_seen && !compute_start) begin
      error("pair_done before the last beat");
    end
  end

  // Run one step of beats and wait for the intake to empty
  task automatic run_step(int count, bit full, int gaps, int ready);
    int cycles;
    int start_taken;
    int first_cycle;
    int last_cycle;
    gap_percent = gaps;
    ready_percent = ready;

    @(posedge clk);
    compute_start <= 1'b1;
    @(posedge clk);
    compute_start <= 1'b0;
    computing <= 1'b1;
    start_taken = taken;
    make_beats(count, full);

    cycles = 0;
    first_cycle = -1;
    last_cycle = 0;
    while (!pair_done || busy) begin
      @(posedge clk);
      cycles++;
      if (pair_valid && pair_ready) begin
        if (first_cycle < 0) begin
          first_cycle = cycles;
        end
        last_cycle = cycles;
      end
      if (cycles > TIMEOUT) begin
        $display("FAIL: pair intake, step did not finish");
        $finish;
      end
    end
    if (taken - start_taken != count) begin
      error($sformatf("took %0d beats, sent %0d", taken - start_taken, count));
    end
    if (expected.size() != 0) begin
      error($sformatf("%0d expected beats never came out", expected.size()));
    end
    if (gaps == 0 && ready == 100 && last_cycle - first_cycle != count - 1) begin
      error($sformatf("%0d beats took %0d cycles at full rate", count, last_cycle - first_cycle + 1));
    end
    $display("tb_pair_intake: %4d beats, %0d excluded pairs so far, %5d cycles", count, excluded_pairs, cycles);

    // Hold computing a while after the stream and check nothing is taken
    repeat (5) @(posedge clk);
    if (!pair_done) begin
      error("pair_done fell before the next compute_start");
    end
    computing <= 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    pair_valid = 1'b0;
    out_ready = 1'b1;

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    write_lists();

    // Beats offered outside compute must wait
    make_beats(1, 1'b0);
    repeat (20) @(posedge clk);
    if (taken != 0) begin
      error("beat taken outside compute");
    end
    beat_queue.delete();

    run_step(256, 1'b1, 0, 100);
    run_step(500, 1'b0, 30, 60);
    run_step(1, 1'b0, 0, 100);
    run_step(300, 1'b0, 0, 20);
    run_step(400, 1'b0, 50, 90);
    run_step(256, 1'b1, 0, 100);

    // An empty stream is one beat with mask 00 and pair_last
    @(posedge clk);
    compute_start <= 1'b1;
    @(posedge clk);
    compute_start <= 1'b0;
    computing <= 1'b1;
    beat_queue.push_back('{first: 8'd3, second0: 8'd4, second1: 8'd5, force0: '1, force1: '1, mask: 2'b00, last: 1'b1});
    repeat (20) @(posedge clk);
    if (!pair_done || busy || results == 0) begin
      error("empty stream did not finish");
    end
    computing <= 1'b0;

    if (excluded_pairs == 0) begin
      error("no pair was excluded");
    end
    if (errors == 0) begin
      $display("PASS: pair intake, %0d beats, %0d results, %0d excluded pairs", taken, results, excluded_pairs);
    end else begin
      $display("FAIL: pair intake, %0d errors", errors);
    end
    $finish;
  end

endmodule
