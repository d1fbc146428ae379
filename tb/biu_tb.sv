// BIU top-level testbench

`timescale 1ns / 1ps

module biu_tb;

  import biu_tb_pkg::*;

  // Clocks
  real core_period = 1.0;
  real fab_period = 2.5;
  real fab_offset = 0.37;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  // Design ports
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic pos_valid = 1'b0;
  logic [7:0] pos_index = '0;
  logic [63:0] pos_data = '0;
  logic pos_last = 1'b0;
  logic pos_ready;
  logic pair_valid = 1'b0;
  logic [7:0] pair_first = '0;
  logic [7:0] pair_second0 = '0;
  logic [7:0] pair_second1 = '0;
  logic [47:0] pair_force0 = '0;
  logic [47:0] pair_force1 = '0;
  logic [1:0] pair_mask = '0;
  logic pair_last = 1'b0;
  logic pair_ready;
  logic force_valid;
  logic [7:0] force_index;
  logic [63:0] force_data;
  logic force_last;
  logic force_ready = 1'b0;
  logic [255:0] ring_in;
  logic [255:0] ring_out;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hmastlock = 1'b0;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Values for the next cycle, applied a moment after the clock edge
  logic pos_valid_next = 1'b0;
  logic [7:0] pos_index_next = '0;
  logic [63:0] pos_data_next = '0;
  logic pos_last_next = 1'b0;
  logic pair_valid_next = 1'b0;
  logic [7:0] pair_first_next = '0;
  logic [7:0] pair_second0_next = '0;
  logic [7:0] pair_second1_next = '0;
  logic [47:0] pair_force0_next = '0;
  logic [47:0] pair_force1_next = '0;
  logic [1:0] pair_mask_next = '0;
  logic pair_last_next = 1'b0;
  logic force_ready_next = 1'b0;
  logic ahb_hresetn_next = 1'b0;
  logic ahb_hsel_next = 1'b0;
  logic [15:0] ahb_haddr_next = '0;
  logic [1:0] ahb_htrans_next = HTRANS_IDLE;
  logic ahb_hwrite_next = 1'b0;
  logic [2:0] ahb_hsize_next = HSIZE_WORD;
  logic [2:0] ahb_hburst_next = '0;
  logic [3:0] ahb_hprot_next = 4'b0011;
  logic ahb_hmastlock_next = 1'b0;
  logic [31:0] ahb_hwdata_next = '0;
  logic other_phase_next = 1'b1;
  logic other_ready_next = 1'b1;

  // Second slave on the bus, which answers every access with hsel low
  logic other_phase = 1'b1;
  logic other_ready = 1'b1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  biu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .ahb_hresetn   (ahb_hresetn),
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int ring_checked;
  int ring_errors;

  biu_tb_ring u_ring (
    .clk            (core_clk),
    .ring_out       (ring_out),
    .ring_in        (ring_in),
    .checked_cycles (ring_checked),
    .errors         (ring_errors)
  );

  // Drive inputs a moment after each edge. Verilator may run the design's flops after the bench's
  // nonblocking updates of the same edge, so inputs that change on the edge itself would race.
  real drive_delay = 0.1;

  always @(posedge core_clk) begin
    #(drive_delay);
    pos_valid = pos_valid_next;
    pos_index = pos_index_next;
    pos_data = pos_data_next;
    pos_last = pos_last_next;
    pair_valid = pair_valid_next;
    pair_first = pair_first_next;
    pair_second0 = pair_second0_next;
    pair_second1 = pair_second1_next;
    pair_force0 = pair_force0_next;
    pair_force1 = pair_force1_next;
    pair_mask = pair_mask_next;
    pair_last = pair_last_next;
    force_ready = force_ready_next;
  end

  always @(posedge fab_clk) begin
    #(drive_delay);
    ahb_hresetn = ahb_hresetn_next;
    ahb_hsel = ahb_hsel_next;
    ahb_haddr = ahb_haddr_next;
    ahb_htrans = ahb_htrans_next;
    ahb_hwrite = ahb_hwrite_next;
    ahb_hsize = ahb_hsize_next;
    ahb_hburst = ahb_hburst_next;
    ahb_hprot = ahb_hprot_next;
    ahb_hmastlock = ahb_hmastlock_next;
    ahb_hwdata = ahb_hwdata_next;
    other_phase = other_phase_next;
    other_ready = other_ready_next;
  end

  // Verdict and check bookkeeping

  string test_name = "workload";
  int unsigned seed = 1;
  bit trace = 1'b0;
  int error_count = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint fab_cycle = 0;
  int check_passes [string];
  int check_fails [string];
  string required_checks [$];

  function automatic void note_fail(string check);
    if (!check_fails.exists(check)) begin
      check_fails[check] = 0;
    end
    check_fails[check]++;
  endfunction

  function automatic void fail(string check, string message);
    error_count++;
    note_fail(check);
    if (error_count <= 40) begin
      $display("BENCH FAIL %s: %s (core cycle %0d, %0.2f ns)", check, message, cycle, $realtime);
    end
  endfunction

  function automatic void pass(string check);
    if (!check_passes.exists(check)) begin
      check_passes[check] = 0;
      $display("check %s first passed at core cycle %0d", check, cycle);
    end
    check_passes[check]++;
  endfunction

  // Pass a scenario check when the scenario added no error, else fail it
  function automatic void scenario_verdict(string check, int errors_before);
    if (error_count == errors_before) begin
      pass(check);
    end else begin
      fail(check, $sformatf("%0d errors in the scenario", error_count - errors_before));
    end
  endfunction

  function automatic void require(string check);
    required_checks.push_back(check);
  endfunction

  function automatic void finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;

    // Fold in the ring checker
    if (ring_errors > 0) begin
      error_count += ring_errors;
      note_fail("ring_two_cycles");
    end else if (ring_checked < 100) begin
      fail("ring_two_cycles", $sformatf("only %0d cycles checked", ring_checked));
    end else begin
      check_passes["ring_two_cycles"] = ring_checked;
    end

    // Fail every required check that never ran
    foreach (required_checks[n]) begin
      if (!check_passes.exists(required_checks[n]) && !check_fails.exists(required_checks[n])) begin
        fail(required_checks[n], "this check never ran");
      end
    end

    // Print the summary
    $display("SUMMARY test %s seed %0d: %0d core cycles, %0d fabric cycles", test_name, seed, cycle, fab_cycle);
    foreach (check_passes[name]) begin
      if (!check_fails.exists(name)) begin
        $display("CHECK %s ok (%0d)", name, check_passes[name]);
      end
    end
    foreach (check_fails[name]) begin
      $display("CHECK %s failed %0d times", name, check_fails[name]);
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // Random numbers

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) begin
      return 0;
    end
    return random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Clocks and watchdog

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) begin
      core_period = requested;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(fab_offset);
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  real watchdog_ns = 400000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog", $sformatf("test %s still running after %0.0f ns (steps %0d, agents %0d %0d %0d, fabric %0d of %0d, prepare %0d of %0d)",
                               test_name, watchdog_ns, steps_command, pos_served, pair_served, force_served,
                               fabric_served, fabric_command, prepare_served, prepare_command));
    finish_bench();
  end

  // Case files

  logic [31:0] steps_file [1];
  logic [63:0] cfg_mem [MAX_CFG];
  logic [63:0] pos_mem [MAX_STEPS * PARTICLES];
  logic [127:0] pair_mem [MAX_BEATS];
  logic [63:0] force_mem [MAX_STEPS * PARTICLES];
  logic [31:0] flags_mem [MAX_STEPS];

  string case_name = "";
  int case_steps = 0;
  int cfg_count = 0;
  int beat_first [MAX_STEPS];
  int beat_last [MAX_STEPS];

  // Register and table contents that the case configures
  logic [31:0] cfg_word_count = '0;
  logic [31:0] cfg_bond [16];
  logic [31:0] cfg_angle [16];
  logic [31:0] cfg_topo [2 * PARTICLES];
  logic [31:0] cfg_excl [2 * PARTICLES];

  function automatic void load_case(string name);
    string prefix;
    int beat;
    int step;
    bit bad;
    logic [15:0] address;
    logic [31:0] data;

    prefix = {"tests/cases/", name};
    case_name = name;
    bad = 1'b0;
    steps_file[0] = '1;
    for (int n = 0; n < MAX_CFG; n++) begin
      cfg_mem[n] = '1;
    end
    for (int n = 0; n < MAX_STEPS * PARTICLES; n++) begin
      pos_mem[n] = '1;
      force_mem[n] = '1;
    end
    for (int n = 0; n < MAX_BEATS; n++) begin
      pair_mem[n] = '1;
    end
    for (int n = 0; n < MAX_STEPS; n++) begin
      flags_mem[n] = '1;
    end

    // Read the six files
    $readmemh({prefix, ".steps.hex"}, steps_file);
    $readmemh({prefix, ".cfg.hex"}, cfg_mem);
    $readmemh({prefix, ".pos.hex"}, pos_mem);
    $readmemh({prefix, ".pair.hex"}, pair_mem);
    $readmemh({prefix, ".force.hex"}, force_mem);
    $readmemh({prefix, ".flags.hex"}, flags_mem);

    // Check the step count and the per-step files
    case_steps = int'(steps_file[0]);
    if (steps_file[0] === '1 || case_steps < 1 || case_steps > MAX_STEPS) begin
      fail("case_files", $sformatf("%s.steps.hex holds no usable step count", name));
      finish_bench();
      return;
    end
    for (int n = 0; n < case_steps * PARTICLES; n++) begin
      if (pos_mem[n][63:48] !== 16'h0000 || force_mem[n][63] !== 1'b0) begin
        bad = 1'b1;
      end
    end
    for (int n = 0; n < case_steps; n++) begin
      if (flags_mem[n][31:2] !== '0) begin
        bad = 1'b1;
      end
    end

    // Find the end of the configuration
    cfg_count = 0;
    while (cfg_count < MAX_CFG && cfg_mem[cfg_count] !== '1) begin
      cfg_count++;
    end
    if (cfg_count == MAX_CFG) begin
      bad = 1'b1;
    end

    // Split the beats into steps
    beat = 0;
    step = 0;
    while (beat < MAX_BEATS && pair_mem[beat] !== '1 && step < MAX_STEPS) begin
      if (beat == 0 || pair_mem[beat - 1][122]) begin
        beat_first[step] = beat;
      end
      if (pair_mem[beat][122]) begin
        beat_last[step] = beat;
        step++;
      end
      beat++;
    end
    if (step != case_steps || beat == MAX_BEATS || pair_mem[beat] !== '1) begin
      bad = 1'b1;
    end
    if (bad) begin
      fail("case_files", $sformatf("files of case %s are short or malformed", name));
      finish_bench();
      return;
    end

    // Keep the configured values
    cfg_word_count = '0;
    for (int t = 0; t < 16; t++) begin
      cfg_bond[t] = '0;
      cfg_angle[t] = '0;
    end
    for (int n = 0; n < 2 * PARTICLES; n++) begin
      cfg_topo[n] = 'x;
      cfg_excl[n] = 'x;
    end
    for (int n = 0; n < cfg_count; n++) begin
      address = cfg_mem[n][47:32];
      data = cfg_mem[n][31:0];
      if (address == ADDR_WORD_COUNT) begin
        cfg_word_count = data;
      end else if (address >= ADDR_BOND && address < ADDR_BOND + 16'h40) begin
        cfg_bond[(address - ADDR_BOND) >> 2] = data;
      end else if (address >= ADDR_ANGLE && address < ADDR_ANGLE + 16'h40) begin
        cfg_angle[(address - ADDR_ANGLE) >> 2] = data;
      end else if (address >= ADDR_TOPO && address < ADDR_TOPO + 16'h800) begin
        cfg_topo[(address - ADDR_TOPO) >> 2] = data;
      end else if (address >= ADDR_EXCL && address < ADDR_EXCL + 16'h800) begin
        cfg_excl[(address - ADDR_EXCL) >> 2] = data;
      end
    end
    $display("case %s: %0d steps, %0d configuration writes, %0d beats", name, case_steps, cfg_count, beat);
  endfunction

  // AHB-Lite master, with a second slave behind hsel low

  localparam int QUEUE = 4096;

  bit rq_sel [QUEUE];
  logic [1:0] rq_trans [QUEUE];
  bit rq_write [QUEUE];
  logic [2:0] rq_size [QUEUE];
  logic [15:0] rq_addr [QUEUE];
  logic [31:0] rq_wdata [QUEUE];
  int rq_gap [QUEUE];
  bit rq_done [QUEUE];
  bit rq_resp [QUEUE];
  logic [31:0] rq_rdata [QUEUE];
  int rq_waits [QUEUE];
  bit rq_aborted [QUEUE];
  longint rq_start_cycle [QUEUE];
  real rq_start_time [QUEUE];
  longint rq_end_cycle [QUEUE];
  real rq_end_time [QUEUE];
  int rq_issued = 0;
  int rq_placed = 0;
  int rq_completed = 0;

  int m_addr = -1;
  bit m_addr_sel = 1'b0;
  bit m_addr_real = 1'b0;
  int m_data = -1;
  bit m_data_sel = 1'b0;
  bit m_data_real = 1'b0;
  bit m_error_first = 1'b0;
  int m_waits = 0;
  int m_idle = 0;
  int other_left = 0;
  int m_reset_left = 8;
  int m_reset_edges = 0;
  int fab_reset_request = 0;
  longint fab_release_cycle = 0;
  int ahb_gap_max = 0;
  bit ahb_idle_select = 1'b0;
  int ahb_wait_limit = 64;

  function automatic string access_text(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string response_text(bit response);
    if (response) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic int ahb_issue(bit sel, logic [1:0] trans, bit write, logic [2:0] size, logic [15:0] address,
                                   logic [31:0] wdata, int gap);
    int id;
    int slot;
    id = rq_issued;
    slot = id % QUEUE;
    if (rq_issued - rq_completed >= QUEUE - 1) begin
      fail("bench_queue", "too many AHB requests outstanding");
    end
    rq_sel[slot] = sel;
    rq_trans[slot] = trans;
    rq_write[slot] = write;
    rq_size[slot] = size;
    rq_addr[slot] = address;
    rq_wdata[slot] = wdata;
    rq_gap[slot] = gap;
    rq_done[slot] = 1'b0;
    rq_resp[slot] = 1'b0;
    rq_rdata[slot] = '0;
    rq_waits[slot] = 0;
    rq_aborted[slot] = 1'b0;
    rq_start_cycle[slot] = -1;
    rq_start_time[slot] = -1.0;
    rq_issued++;
    return id;
  endfunction

  function automatic int random_gap();
    return int'(random_below(ahb_gap_max + 1));
  endfunction

  function automatic void complete_request(int id, bit response, logic [31:0] data, int waits);
    int slot;
    if (id < 0) begin
      return;
    end
    slot = id % QUEUE;
    rq_resp[slot] = response;
    rq_rdata[slot] = data;
    rq_waits[slot] = waits;
    rq_end_cycle[slot] = fab_cycle;
    rq_end_time[slot] = $realtime;
    rq_done[slot] = 1'b1;
    rq_completed++;
    if (trace) begin
      $display("ahb %s 0x%04h size %0d data 0x%08h: %s after %0d wait states (fabric cycle %0d)",
               access_text(rq_write[slot]), rq_addr[slot], rq_size[slot], rq_write[slot] ? rq_wdata[slot] : data,
               response_text(response), waits, fab_cycle);
    end
  endfunction

  function automatic void abort_request(int id);
    int slot;
    if (id < 0) begin
      return;
    end
    slot = id % QUEUE;
    rq_aborted[slot] = 1'b1;
    rq_end_cycle[slot] = fab_cycle;
    rq_end_time[slot] = $realtime;
    rq_done[slot] = 1'b1;
    rq_completed++;
  endfunction

  function automatic void drive_idle(bit sel);
    ahb_hsel_next <= sel;
    ahb_htrans_next <= HTRANS_IDLE;
    ahb_haddr_next <= 16'(random32());
    ahb_hwrite_next <= random32() % 2 == 1;
    ahb_hsize_next <= 3'(random32());
    ahb_hburst_next <= 3'(random32());
  endfunction

  // Put the next request on the address bus, or an idle cycle
  function automatic void place_address();
    int slot;
    slot = rq_placed % QUEUE;
    if (rq_placed < rq_issued && m_idle >= rq_gap[slot]) begin
      m_addr = rq_placed;
      m_addr_sel = rq_sel[slot];
      m_addr_real = rq_trans[slot][1];
      rq_placed++;
      ahb_hsel_next <= rq_sel[slot];
      ahb_haddr_next <= rq_addr[slot];
      ahb_htrans_next <= rq_trans[slot];
      ahb_hwrite_next <= rq_write[slot];
      ahb_hsize_next <= rq_size[slot];
      ahb_hburst_next <= (rq_trans[slot] == HTRANS_NONSEQ) ? {2'b00, random32() % 2 == 1} : 3'b001;
      ahb_hprot_next <= 4'(random32());
      ahb_hmastlock_next <= ahb_idle_select && chance(10);
      rq_start_cycle[slot] = fab_cycle;
      rq_start_time[slot] = $realtime;
      m_idle = 0;
    end else begin
      m_addr = -1;
      m_addr_sel = ahb_idle_select && chance(30);
      m_addr_real = 1'b0;
      drive_idle(m_addr_sel);
      m_idle++;
    end
  endfunction

  // One fabric clock edge of the master and of the second slave
  function automatic void master_edge();
    bit ready;
    bit response;
    logic [31:0] read_data;
    int slot;

    ready = ahb_hready;
    response = ahb_hresp;
    read_data = ahb_hrdata;

    // Hold or release the fabric reset
    if (m_reset_left > 0) begin
      m_reset_edges++;
      if (m_reset_edges >= 2) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail("ahb_reset_outputs", "ahb_hreadyout low or ahb_hresp ERROR during the fabric reset");
        end else begin
          pass("ahb_reset_outputs");
        end
      end
      m_reset_left--;
      if (m_reset_left > 0) begin
        return;
      end
      ahb_hresetn_next <= 1'b1;
      fab_release_cycle = fab_cycle;
      place_address();
      return;
    end

    // Start a fabric reset, which abandons both phases
    if (fab_reset_request > 0) begin
      ahb_hresetn_next <= 1'b0;
      m_reset_left = fab_reset_request;
      m_reset_edges = 0;
      fab_reset_request = 0;
      abort_request(m_addr);
      abort_request(m_data);
      m_addr = -1;
      m_addr_sel = 1'b0;
      m_addr_real = 1'b0;
      m_data = -1;
      m_data_sel = 1'b0;
      m_data_real = 1'b0;
      other_phase_next <= 1'b1;
      other_ready_next <= 1'b1;
      drive_idle(1'b0);
      return;
    end

    // Check the data phase of this slave
    if (m_data_sel && !m_data_real) begin
      if (!ready || response) begin
        fail("ahb_idle_okay", "an IDLE or BUSY transfer did not get a zero-wait OKAY");
      end else begin
        pass("ahb_idle_okay");
      end
    end else if (m_data_sel) begin
      if (!ready) begin
        if (response) begin
          if (m_error_first) begin
            fail("ahb_error_two_cycle", "ERROR response with ahb_hreadyout low for two cycles");
          end
          m_error_first = 1'b1;
        end else begin
          if (m_error_first) begin
            fail("ahb_error_two_cycle", "first ERROR cycle followed by an OKAY wait state");
          end
          m_error_first = 1'b0;
          m_waits++;
          if (m_waits == ahb_wait_limit) begin
            fail("ahb_wait_bound", $sformatf("an access has waited %0d fabric cycles", m_waits));
          end
        end
      end else if (response && !m_error_first) begin
        fail("ahb_error_two_cycle", "ERROR response only one cycle long");
      end else if (!response && m_error_first) begin
        fail("ahb_error_two_cycle", "first ERROR cycle followed by OKAY");
      end else if (response) begin
        pass("ahb_error_two_cycle");
      end
    end else if (m_data_real && !ready) begin
      // Second slave wait states
      other_left--;
      other_ready_next <= (other_left <= 0);
    end
    if (!ready) begin
      return;
    end
    complete_request(m_data, m_data_sel ? response : 1'b0, read_data, m_waits + (m_data_sel && response ? 1 : 0));

    // The address phase just taken becomes the data phase
    m_data = m_addr;
    m_data_sel = m_addr_sel;
    m_data_real = m_addr_real;
    m_error_first = 1'b0;
    m_waits = 0;
    slot = (m_data < 0) ? 0 : m_data % QUEUE;
    if (m_data >= 0 && m_data_real && rq_write[slot]) begin
      ahb_hwdata_next <= rq_wdata[slot];
    end else begin
      ahb_hwdata_next <= random32();
    end
    if (m_data_sel) begin
      other_phase_next <= 1'b0;
    end else begin
      other_left = m_data_real ? int'(random_below(3)) : 0;
      other_phase_next <= 1'b1;
      other_ready_next <= (other_left == 0);
    end
    place_address();
  endfunction

  initial begin
    forever begin
      @(posedge fab_clk);
      fab_cycle++;
      master_edge();
    end
  end

  // Wait for a request and return its outcome
  task automatic ahb_wait(int id, output logic [31:0] data, output bit response, output bit aborted);
    while (!rq_done[id % QUEUE]) begin
      @(posedge fab_clk);
    end
    data = rq_rdata[id % QUEUE];
    response = rq_resp[id % QUEUE];
    aborted = rq_aborted[id % QUEUE];
  endtask

  task automatic ahb_read(logic [15:0] address, output logic [31:0] data, output bit response, output bit aborted);
    ahb_wait(ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, random32(), random_gap()), data, response,
             aborted);
  endtask

  // AHB operation lists, run in order and judged by the fabric helper

  string op_check [$];
  bit op_sel [$];
  logic [1:0] op_trans [$];
  bit op_write [$];
  logic [2:0] op_size [$];
  logic [15:0] op_addr [$];
  logic [31:0] op_wdata [$];
  logic [31:0] op_expect [$];
  logic [31:0] op_mask [$];
  int op_response [$];
  int op_gap [$];
  bit op_in_reset [$];
  bit ops_in_core_reset = 1'b0;

  function automatic void add_op(string check, bit sel, logic [1:0] trans, bit write, logic [2:0] size,
                                 logic [15:0] address, logic [31:0] wdata, logic [31:0] expected, logic [31:0] mask,
                                 int response, int gap);
    op_check.push_back(check);
    op_sel.push_back(sel);
    op_trans.push_back(trans);
    op_write.push_back(write);
    op_size.push_back(size);
    op_addr.push_back(address);
    op_wdata.push_back(wdata);
    op_expect.push_back(expected);
    op_mask.push_back(mask);
    op_response.push_back(response);
    op_gap.push_back(gap < 0 ? random_gap() : gap);
    op_in_reset.push_back(ops_in_core_reset);
  endfunction

  // Read with the response expected (0 OKAY, 1 ERROR) and the data if OKAY
  function automatic void expect_read(string check, logic [15:0] address, logic [31:0] expected, int response);
    add_op(check, 1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, random32(), expected, response == 0 ? '1 : '0,
           response, -1);
  endfunction

  function automatic void expect_masked(string check, logic [15:0] address, logic [31:0] expected, logic [31:0] mask);
    add_op(check, 1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, address, random32(), expected, mask, 0, -1);
  endfunction

  function automatic void expect_write(string check, logic [15:0] address, logic [31:0] wdata, int response);
    add_op(check, 1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, wdata, '0, '0, response, -1);
  endfunction

  function automatic bit mapped(logic [15:0] address);
    return address <= ADDR_WORD_COUNT || (address >= ADDR_BOND && address < ADDR_BOND + 16'h40) ||
           (address >= ADDR_ANGLE && address < ADDR_ANGLE + 16'h40) ||
           (address >= ADDR_TOPO && address < ADDR_TOPO + 16'h800) || (address >= ADDR_EXCL && address < ADDR_EXCL + 16'h800);
  endfunction

  function automatic bit table_address(logic [15:0] address);
    return (address >= ADDR_TOPO && address < ADDR_TOPO + 16'h800) || (address >= ADDR_EXCL && address < ADDR_EXCL + 16'h800);
  endfunction

  // Wait states of a finished access against the specified figures at 400 MHz and 1 GHz
  function automatic void check_wait_states(int id, bit in_reset);
    int slot;
    int low;
    int high;
    bit refused;
    slot = id % QUEUE;
    if (!rq_sel[slot] || rq_aborted[slot] || core_period != 1.0 || fab_period != 2.5) begin
      return;
    end
    refused = rq_size[slot] != HSIZE_WORD || rq_addr[slot][1:0] != 2'b00 || !mapped(rq_addr[slot]) ||
              (rq_addr[slot] == ADDR_ID && rq_write[slot]);
    if (!rq_trans[slot][1] || (rq_addr[slot] == ADDR_ID && !refused) ||
        (in_reset && rq_addr[slot] == ADDR_STATUS && !rq_write[slot] && !refused)) begin
      low = 0;
      high = 0;
    end else if (refused && table_address(rq_addr[slot]) && rq_write[slot]) begin
      // A table write of the wrong size or alignment may cross to empty the staging register
      low = 1;
      high = 7;
    end else if (refused || in_reset) begin
      low = 1;
      high = 1;
    end else if (rq_resp[slot]) begin
      low = 6;
      high = 7;
    end else if (table_address(rq_addr[slot]) && !rq_write[slot]) begin
      low = 5;
      high = 7;
    end else begin
      low = 5;
      high = 6;
    end
    if (rq_waits[slot] < low || rq_waits[slot] > high || (low == 1 && high == 7 && rq_waits[slot] > 1 && rq_waits[slot] < 6)) begin
      fail("ahb_wait_states", $sformatf("%s of 0x%04h (size %0d) ended %s after %0d wait states, expected %0d to %0d",
                                        access_text(rq_write[slot]), rq_addr[slot], rq_size[slot],
                                        response_text(rq_resp[slot]), rq_waits[slot], low, high));
    end else begin
      pass("ahb_wait_states");
    end
  endfunction

  function automatic void judge_op(int n, int id, logic [31:0] data, bit response, bit aborted);
    string text;
    text = $sformatf("%s of 0x%04h", access_text(op_write[n]), op_addr[n]);
    if (aborted) begin
      fail(op_check[n], {text, " abandoned"});
    end else if (int'(response) != op_response[n]) begin
      fail(op_check[n], $sformatf("%s ended with %s", text, response_text(response)));
    end else if (!response && !op_write[n] && (data & op_mask[n]) !== (op_expect[n] & op_mask[n])) begin
      fail(op_check[n], $sformatf("%s gave 0x%08h, expected 0x%08h under mask 0x%08h", text, data, op_expect[n],
                                  op_mask[n]));
    end else begin
      pass(op_check[n]);
    end
    check_wait_states(id, op_in_reset[n]);
  endfunction

  task automatic execute_ops();
    int first;
    int count;
    logic [31:0] data;
    bit response;
    bit aborted;

    count = op_addr.size();
    first = rq_issued;
    for (int n = 0; n < count; n++) begin
      void'(ahb_issue(op_sel[n], op_trans[n], op_write[n], op_size[n], op_addr[n], op_wdata[n], op_gap[n]));
    end
    for (int n = 0; n < count; n++) begin
      ahb_wait(first + n, data, response, aborted);
      judge_op(n, first + n, data, response, aborted);
    end
    op_check.delete();
    op_sel.delete();
    op_trans.delete();
    op_write.delete();
    op_size.delete();
    op_addr.delete();
    op_wdata.delete();
    op_expect.delete();
    op_mask.delete();
    op_response.delete();
    op_gap.delete();
    op_in_reset.delete();
  endtask

  // Resets

  bit core_abort = 1'b0;
  int core_epoch = 0;
  real core_fall_time = 0.0;

  function automatic real core_reset_min_ns();
    real core_ns;
    real fab_ns;
    core_ns = 16.0 * core_period;
    fab_ns = 4.0 * fab_period;
    return (core_ns > fab_ns) ? core_ns : fab_ns;
  endfunction

  function automatic int fab_reset_min_cycles();
    int cycles;
    cycles = 4;
    while (cycles * fab_period < 16.0 * core_period - 0.001) begin
      cycles++;
    end
    return cycles;
  endfunction

  // Pull core_rst_n low now for low_ns
  task automatic core_reset_now(real low_ns);
    core_rst_n = 1'b0;
    core_abort = 1'b1;
    core_epoch++;
    core_fall_time = $realtime;
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  // Pull core_rst_n low a quarter period after a core clock edge
  task automatic core_reset(real low_ns);
    @(posedge core_clk);
    #(core_period * 0.25);
    core_reset_now(low_ns);
  endtask

  // Hold ahb_hresetn low for a number of fabric cycles
  task automatic fab_reset(int cycles);
    fab_reset_request = cycles;
    while (fab_reset_request != 0 || m_reset_left > 0) begin
      @(negedge fab_clk);
    end
  endtask

  // Fabric helper: runs operation lists and waits for the core through STATUS

  localparam int FABRIC_OPS = 0;
  localparam int FABRIC_WAIT_READY = 1;

  int fabric_command = 0;
  int fabric_served = 0;
  int fabric_kind = 0;

  task automatic fabric_do(int kind);
    fabric_kind = kind;
    fabric_command++;
    while (fabric_served != fabric_command) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic ops_run();
    fabric_do(FABRIC_OPS);
  endtask

  task automatic wait_core_ready();
    fabric_do(FABRIC_WAIT_READY);
  endtask

  // Poll STATUS until the core is out of reset and done clearing
  task automatic wait_ready_body();
    logic [31:0] value;
    bit response;
    bit aborted;
    int polls;

    while (core_rst_n !== 1'b1) begin
      @(posedge fab_clk);
    end
    polls = 0;
    while (polls < 200) begin
      ahb_read(ADDR_STATUS, value, response, aborted);
      polls++;
      if (!aborted) begin
        if (response) begin
          fail("status_in_core_reset", "STATUS read ended with ERROR");
        end else if (value[CORE_RESET]) begin
          if (value !== STATUS_IN_RESET) begin
            fail("status_in_core_reset", $sformatf("STATUS 0x%08h in core reset", value));
          end else begin
            pass("status_in_core_reset");
          end
        end else if ((value & ~32'h0000_0080) !== 32'h0) begin
          fail("core_reset_clears_status", $sformatf("STATUS 0x%08h after core reset", value));
          return;
        end else if (!value[CLEARING]) begin
          pass("core_reset_clears_status");
          return;
        end
      end
    end
    fail("status_in_core_reset", "STATUS still shows the core reset or the clear 200 reads after the reset ended");
  endtask

  initial begin
    forever begin
      @(posedge fab_clk);
      if (fabric_served != fabric_command) begin
        int command;
        command = fabric_command;
        if (fabric_kind == FABRIC_OPS) begin
          execute_ops();
        end else begin
          wait_ready_body();
        end
        fabric_served = command;
      end
    end
  end

  // Core monitor: step protocol, reset behaviour and step time

  bit mon_reset_low = 1'b0;
  int mon_reset_edges = 0;
  longint mon_release_cycle = 0;
  bit mon_clearing = 1'b0;
  bit mon_loaded = 1'b0;
  bit mon_in_step = 1'b0;
  bit mon_pair_open = 1'b0;
  bit mon_pair_done = 1'b0;
  bit mon_pos_locked = 1'b0;
  longint mon_unlock_cycle = 0;
  longint mon_comp_start = 0;
  bit mon_first_force = 1'b0;
  int mon_drain_index = 0;
  bit mon_force_wait = 1'b0;
  logic [72:0] mon_force_held = '0;
  int mon_steps_started = 0;
  int mon_steps_drained = 0;
  int mon_step_cycles_max = 0;
  int mon_step_cycles_count = 0;
  int mon_step_cycles_last = 0;
  bit mon_overlap_seen = 1'b0;

  function automatic void clear_step_state();
    mon_loaded = 1'b0;
    mon_in_step = 1'b0;
    mon_pair_open = 1'b0;
    mon_pair_done = 1'b0;
    mon_pos_locked = 1'b0;
    mon_first_force = 1'b0;
    mon_drain_index = 0;
    mon_force_wait = 1'b0;
  endfunction

  function automatic void core_monitor();
    bit pos_taken;
    bit pair_taken;
    bit force_taken;
    int step_cycles;
    int clear_cycles;

    // Reset: outputs low from the fourth rising edge after the fall
    if (core_rst_n !== 1'b1) begin
      if (!mon_reset_low) begin
        mon_reset_low = 1'b1;
        mon_reset_edges = 0;
        mon_clearing = 1'b0;
        clear_step_state();
      end
      mon_reset_edges++;
      if (mon_reset_edges >= 5) begin
        if (pos_ready !== 1'b0 || pair_ready !== 1'b0 || force_valid !== 1'b0) begin
          fail("core_reset_outputs", $sformatf("pos_ready %b pair_ready %b force_valid %b %0d edges into core reset",
                                               pos_ready, pair_ready, force_valid, mon_reset_edges - 1));
        end else begin
          pass("core_reset_outputs");
        end
      end
      return;
    end
    if (mon_reset_low) begin
      mon_reset_low = 1'b0;
      mon_release_cycle = cycle;
      mon_clearing = 1'b1;
    end

    pos_taken = pos_valid && pos_ready;
    pair_taken = pair_valid && pair_ready;
    force_taken = force_valid && force_ready;

    // pos_ready only after the accumulator clear
    if (mon_clearing) begin
      if (pos_ready) begin
        mon_clearing = 1'b0;
        clear_cycles = int'(cycle - mon_release_cycle);
        if (clear_cycles < 64) begin
          fail("clear_before_ready", $sformatf("pos_ready rose %0d cycles after core reset", clear_cycles));
        end else begin
          pass("clear_before_ready");
        end
        if (pos_valid) begin
          pass("first_position_after_core_reset");
        end
      end else if (cycle - mon_release_cycle > 200) begin
        mon_clearing = 1'b0;
        fail("clear_before_ready", "pos_ready still low 200 cycles after core reset");
      end
    end

    // pos_ready low from a pos_last transfer until that step's compute ends
    if (mon_pos_locked && cycle >= mon_unlock_cycle) begin
      mon_pos_locked = 1'b0;
    end
    if (pos_ready && mon_pos_locked) begin
      fail("R6 pos_ready_low", "pos_ready high after pos_last before that step's compute ended");
    end

    // pair_ready only in compute, until pair_last
    if (pair_ready && !mon_pair_open) begin
      fail("pair_ready_window", "pair_ready high outside compute or after pair_last");
    end

    // Force records only in a drain, in index order, held until taken
    if (force_valid) begin
      if (!mon_in_step || !mon_pair_done) begin
        fail("force_valid_window", "force_valid high outside a drain");
      end else begin
        if (!mon_first_force) begin
          mon_first_force = 1'b1;
          step_cycles = int'(cycle - mon_comp_start);
          mon_step_cycles_count++;
          mon_step_cycles_last = step_cycles;
          if (step_cycles > mon_step_cycles_max) begin
            mon_step_cycles_max = step_cycles;
          end
          $display("step %0d: compute from core cycle %0d, first force record after %0d cycles", mon_steps_started,
                   mon_comp_start, step_cycles);
        end
        if (force_index !== mon_drain_index[7:0]) begin
          fail("drain_order", $sformatf("force_index %0d, expected %0d", force_index, mon_drain_index));
        end
        if (force_last !== (force_index == 8'd255)) begin
          fail("force_last", $sformatf("force_last %b on index %0d", force_last, force_index));
        end
        if (force_data[63] !== 1'b0) begin
          fail("force_data_bit63", "force_data bit 63 set");
        end
      end
      if (mon_force_wait && {force_last, force_index, force_data} !== mon_force_held) begin
        fail("force_hold", "force record changed before it was taken");
      end
    end else if (mon_force_wait) begin
      fail("force_hold", "force_valid fell before the record was taken");
    end
    mon_force_wait = force_valid && !force_ready;
    mon_force_held = {force_last, force_index, force_data};

    // Follow the transfers
    if (pos_taken && mon_in_step && mon_pair_done) begin
      mon_overlap_seen = 1'b1;
    end
    if (pos_taken && pos_last) begin
      mon_loaded = 1'b1;
      mon_pos_locked = 1'b1;
      mon_unlock_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    if (pair_taken && pair_last) begin
      mon_pair_open = 1'b0;
      mon_pair_done = 1'b1;
      mon_unlock_cycle = cycle + 2;
    end
    if (force_taken) begin
      mon_drain_index++;
      if (force_last) begin
        mon_in_step = 1'b0;
        mon_steps_drained++;
      end
    end

    // Compute starts in the cycle after both pos_last and the previous force_last
    if (mon_loaded && !mon_in_step) begin
      mon_loaded = 1'b0;
      mon_in_step = 1'b1;
      mon_comp_start = cycle + 1;
      mon_pair_open = 1'b1;
      mon_pair_done = 1'b0;
      mon_first_force = 1'b0;
      mon_drain_index = 0;
      mon_steps_started++;
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    core_monitor();
  end

  // Stream agents, each a process that runs the steps that run_steps hands it

  int pos_gap_percent = 0;
  bit pos_shuffle = 1'b0;
  int pos_duplicate_percent = 0;
  bit pos_junk_after_last = 1'b0;
  int pair_gap_percent = 0;
  bit pair_junk_fields = 1'b0;
  bit pair_hold = 1'b0;
  int force_ready_percent = 100;
  int force_hold_step = -1;
  int force_hold_cycles = 0;
  bit gate_first_last = 1'b0;
  bit config_done = 1'b1;

  int steps_command = 0;
  int steps_first = 0;
  int steps_last = -1;
  int pos_served = 0;
  int pair_served = 0;
  int force_served = 0;
  bit steps_running = 1'b0;
  int pos_agent_step = -1;
  int pos_agent_count = 0;
  bit pos_agent_last_taken = 1'b0;
  int force_agent_step = -1;
  int next_step = 0;
  int duplicates_sent = 0;
  logic [63:0] received [PARTICLES];

  function automatic void idle_position();
    pos_valid_next <= 1'b0;
    pos_index_next <= 8'(random32());
    pos_data_next <= {random32(), random32()};
    pos_last_next <= random32() % 2 == 1;
  endfunction

  // Drive one position and wait for its transfer
  task automatic send_position(logic [7:0] index, logic [47:0] value, bit last);
    pos_valid_next <= 1'b1;
    pos_index_next <= index;
    pos_data_next <= {16'(random32()), value};
    pos_last_next <= last;
    do begin
      @(posedge core_clk);
    end while (!pos_ready && !core_abort);
  endtask

  task automatic load_positions(int step, bit gate);
    int order [PARTICLES];
    int swap;
    int other;
    int particle;
    bit duplicate;

    for (int p = 0; p < PARTICLES; p++) begin
      order[p] = p;
    end
    if (pos_shuffle) begin
      for (int n = PARTICLES - 1; n > 0; n--) begin
        other = int'(random_below(n + 1));
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
    end
    pos_agent_step = step;
    pos_agent_count = 0;
    pos_agent_last_taken = 1'b0;

    for (int n = 0; n < PARTICLES; n++) begin
      particle = order[n];

      // Hold the last position until the registers are written
      while (n == PARTICLES - 1 && gate && !config_done) begin
        idle_position();
        @(posedge core_clk);
        if (core_abort) begin
          return;
        end
      end

      // Idle cycles, and now and then a wrong value that the right one must overwrite
      while (chance(pos_gap_percent)) begin
        idle_position();
        @(posedge core_clk);
        if (core_abort) begin
          return;
        end
      end
      duplicate = n < PARTICLES - 1 && chance(pos_duplicate_percent);
      if (duplicate) begin
        duplicates_sent++;
      end
      send_position(particle[7:0], duplicate ? {16'(random32()), random32()} : pos_mem[PARTICLES * step + particle][47:0],
                    n == PARTICLES - 1 && !duplicate);
      if (core_abort) begin
        return;
      end
      if (duplicate) begin
        send_position(particle[7:0], pos_mem[PARTICLES * step + particle][47:0], 1'b0);
        if (core_abort) begin
          return;
        end
      end
      pos_agent_count++;
    end
    pos_agent_last_taken = 1'b1;

    // Keep pos_valid high with wrong data until the step's pair_last is taken
    if (pos_junk_after_last) begin
      forever begin
        pos_valid_next <= 1'b1;
        pos_index_next <= 8'(random32());
        pos_data_next <= {random32(), random32()};
        pos_last_next <= random32() % 2 == 1;
        @(posedge core_clk);
        if (core_abort || (pair_valid && pair_ready && pair_last)) begin
          break;
        end
      end
      idle_position();
    end
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (pos_served != steps_command) begin
        int command;
        command = steps_command;
        for (int step = steps_first; step <= steps_last && !core_abort; step++) begin
          load_positions(step, gate_first_last && step == steps_first);
        end
        if (!core_abort) begin
          idle_position();
        end
        pos_served = command;
      end
    end
  end

  function automatic void idle_pair();
    pair_valid_next <= 1'b0;
    pair_first_next <= 8'(random32());
    pair_second0_next <= 8'(random32());
    pair_second1_next <= 8'(random32());
    pair_force0_next <= {random32(), random32()};
    pair_force1_next <= {random32(), random32()};
    pair_mask_next <= 2'(random32());
    pair_last_next <= random32() % 2 == 1;
  endfunction

  function automatic void drive_beat(logic [127:0] beat);
    pair_valid_next <= 1'b1;
    pair_last_next <= beat[122];
    pair_mask_next <= beat[121:120];
    pair_first_next <= beat[119:112];
    pair_second0_next <= beat[111:104];
    pair_second1_next <= beat[103:96];
    pair_force0_next <= beat[95:48];
    pair_force1_next <= beat[47:0];

    // Fill absent pairs with noise, which must not matter
    if (pair_junk_fields && !beat[120]) begin
      pair_second0_next <= 8'(random32());
      pair_force0_next <= {random32(), random32()};
    end
    if (pair_junk_fields && !beat[121]) begin
      pair_second1_next <= 8'(random32());
      pair_force1_next <= {random32(), random32()};
    end
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      if (pair_served != steps_command) begin
        int command;
        command = steps_command;
        for (int step = steps_first; step <= steps_last && !core_abort; step++) begin
          for (int beat = beat_first[step]; beat <= beat_last[step] && !core_abort; beat++) begin
            while ((pair_hold || chance(pair_gap_percent)) && !core_abort) begin
              idle_pair();
              @(posedge core_clk);
            end
            drive_beat(pair_mem[beat]);
            do begin
              @(posedge core_clk);
            end while (!pair_ready && !core_abort);
          end
        end
        if (!core_abort) begin
          idle_pair();
        end
        pair_served = command;
      end
    end
  end

  // Requests from the force agent to the flag check
  int status_ticket = 0;
  int status_served = 0;
  int status_step = 0;
  bit status_w1c_test = 1'b0;

  task automatic receive_forces(int step);
    int index;
    int sum [3];
    bit drain_seen;
    int hold;
    int mismatches;
    int ticket;
    bit ready;
    logic [63:0] expected;

    index = 0;
    sum = '{0, 0, 0};
    drain_seen = 1'b0;
    hold = 0;
    mismatches = 0;
    ticket = 0;
    force_agent_step = step;
    while (index < PARTICLES) begin
      ready = (force_ready_percent >= 100) || chance(force_ready_percent);
      if (step == force_hold_step && (!drain_seen || hold > 0)) begin
        ready = 1'b0;
      end
      if (index == PARTICLES - 1 && (!drain_seen || status_served < ticket)) begin
        ready = 1'b0;
      end
      force_ready_next <= ready;
      @(posedge core_clk);
      if (core_abort) begin
        return;
      end
      if (force_valid && !drain_seen) begin
        drain_seen = 1'b1;
        hold = (step == force_hold_step) ? force_hold_cycles : 0;
        status_step = step;
        status_ticket++;
        ticket = status_ticket;
      end
      if (hold > 0) begin
        hold--;
      end
      if (force_valid && force_ready) begin
        expected = force_mem[PARTICLES * step + int'(force_index)];
        received[force_index] = force_data;
        if (force_data !== expected) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail("forces", $sformatf("case %s step %0d particle %0d: force %s, expected %s", case_name, step,
                                     force_index, force_text(force_data), force_text(expected)));
          end
        end
        for (int c = 0; c < 3; c++) begin
          sum[c] += force_component(force_data, c);
        end
        index++;
      end
    end
    if (mismatches == 0) begin
      pass("forces");
    end else begin
      fail("forces", $sformatf("case %s step %0d: %0d of 256 records differ", case_name, step, mismatches));
    end

    // Every update has an equal and opposite one, so each component sums to zero
    if ((sum[0] % (1 << 21)) != 0 || (sum[1] % (1 << 21)) != 0 || (sum[2] % (1 << 21)) != 0) begin
      fail("R2 momentum", $sformatf("case %s step %0d: force sums (%0d, %0d, %0d) are not 0 modulo 2^21", case_name,
                                    step, sum[0], sum[1], sum[2]));
    end else begin
      pass("R2 momentum");
    end
    $display("case %s step %0d drained at core cycle %0d", case_name, step, cycle);
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (force_served != steps_command) begin
        int command;
        command = steps_command;
        for (int step = steps_first; step <= steps_last && !core_abort; step++) begin
          receive_forces(step);
          if (!core_abort) begin
            next_step = step + 1;
          end
        end
        force_served = command;
      end
    end
  end

  // Run steps first to last with all three agents
  task automatic run_steps(int first, int last);
    steps_first = first;
    steps_last = last;
    next_step = first;
    pos_agent_step = -1;
    pos_agent_last_taken = 1'b0;
    force_agent_step = -1;
    steps_running = 1'b1;
    steps_command++;
    while (pos_served != steps_command || pair_served != steps_command || force_served != steps_command) begin
      @(posedge core_clk);
    end
    steps_running = 1'b0;
  endtask

  // Flags of each step, read and cleared while the drain holds its last record

  task automatic status_access(logic [15:0] address, bit write, logic [31:0] wdata, output logic [31:0] data,
                               output bit response);
    bit aborted;
    aborted = 1'b1;
    // Keep loops like this one rolled, since Verilator would copy the body, and every task
    // that it calls, once for each pass.
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 4 && aborted; attempt++) begin
      ahb_wait(ahb_issue(1'b1, HTRANS_NONSEQ, write, HSIZE_WORD, address, wdata, random_gap()), data, response, aborted);
    end
    if (aborted) begin
      fail("bench_retry", $sformatf("access to 0x%04h abandoned four times", address));
    end
  endtask

  task automatic check_step_status(int step);
    logic [31:0] value;
    logic [31:0] again;
    logic [31:0] write_value;
    bit response;
    int epoch;
    logic [1:0] expected;

    epoch = core_epoch;
    expected = flags_mem[step][1:0];
    status_access(ADDR_STATUS, 1'b0, 32'h0, value, response);
    if (epoch != core_epoch) begin
      return;
    end
    if (response) begin
      fail("flags", "STATUS read ended with ERROR during a drain");
    end else begin
      if (value[1:0] !== expected) begin
        fail("flags", $sformatf("case %s step %0d: STATUS flags %b, expected %b", case_name, step, value[1:0], expected));
      end else begin
        pass("flags");
      end
      if (!value[DRAINING] || value[COMPUTING] || value[CLEARING] || value[CORE_RESET] || (value & ~STATUS_DEFINED) != 0) begin
        fail("status_phase", $sformatf("STATUS 0x%08h while a drain holds its last record", value));
      end else begin
        pass("status_phase");
      end
    end

    // Clear each flag alone, then write zeros, then both
    if (status_w1c_test && expected != 2'b00) begin
      /* verilator unroll_disable */
      for (int stage = 0; stage < 4; stage++) begin
        write_value = (stage < 2) ? (32'h2 >> stage) : (stage == 2 ? 32'hFFFF_FFFC : 32'h3);
        if (stage < 2 && !expected[stage]) begin
          continue;
        end
        status_access(ADDR_STATUS, 1'b1, write_value, again, response);
        status_access(ADDR_STATUS, 1'b0, 32'h0, again, response);
        if (stage < 2 && again[stage] !== 1'b1) begin
          fail("w1c_flags", $sformatf("clearing the other flag cleared bit %0d", stage));
        end else if (stage == 2 && again[1:0] !== expected) begin
          fail("w1c_flags", "a write of zero to the flags changed them");
        end else if (stage == 3 && again[1:0] !== 2'b00) begin
          fail("w1c_flags", $sformatf("flags %b after a write of 3", again[1:0]));
        end else begin
          pass("w1c_flags");
        end
      end
    end

    // Clear both flags before the next step
    status_access(ADDR_STATUS, 1'b1, 32'h0000_0003, again, response);
    if (epoch == core_epoch && response) begin
      fail("flags", "write of 3 to STATUS ended with ERROR");
    end
  endtask

  initial begin
    forever begin
      @(posedge fab_clk);
      if (status_served < status_ticket) begin
        int serving;
        serving = status_ticket;
        check_step_status(status_step);
        status_served = serving;
      end
    end
  end

  // Background AHB traffic with checks that hold in every phase

  bit traffic_on = 1'b0;

  task automatic traffic_access();
    logic [31:0] data;
    bit response;
    bit aborted;
    int choice;
    int entry;
    logic [15:0] address;
    logic [31:0] expected;

    choice = int'(random_below(4));
    entry = int'(random_below(2 * PARTICLES));
    address = (choice == 0) ? ADDR_ID : (choice == 1 ? ADDR_STATUS :
              (choice == 2 ? ADDR_TOPO + 16'(4 * entry) : ADDR_EXCL + 16'(4 * entry)));
    expected = (choice == 2) ? cfg_topo[entry] : cfg_excl[entry];
    ahb_read(address, data, response, aborted);
    if (aborted) begin
      return;
    end
    if (choice == 0 && (response || data !== ID_VALUE)) begin
      fail("traffic_id", $sformatf("ID read gave 0x%08h, response %b", data, response));
    end else if (choice == 1 && (response || (data & ~STATUS_DEFINED) != 0 || (data[CORE_RESET] && data !== STATUS_IN_RESET))) begin
      fail("traffic_status", $sformatf("STATUS read gave 0x%08h, response %b", data, response));
    end else if (choice >= 2 && !response && data !== expected) begin
      fail("traffic_table", $sformatf("table read of 0x%04h gave 0x%08h, expected 0x%08h", address, data, expected));
    end else begin
      pass("traffic");
    end
  endtask

  initial begin
    forever begin
      @(posedge fab_clk);
      if (traffic_on) begin
        repeat (random_below(20)) begin
          @(posedge fab_clk);
        end
        traffic_access();
      end
    end
  end

  // Configuration

  // Write the case configuration back to back, all of it or the registers alone
  function automatic void push_configuration(bit registers_only);
    logic [15:0] address;
    for (int n = 0; n < cfg_count; n++) begin
      address = cfg_mem[n][47:32];
      if (!registers_only || address < ADDR_TOPO) begin
        add_op("configuration", 1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, address, cfg_mem[n][31:0], '0, '0, 0, 0);
      end
    end
    expect_write("configuration", ADDR_STATUS, 32'h0000_0003, 0);
  endfunction

  task automatic configure(bit registers_only);
    push_configuration(registers_only);
    ops_run();
  endtask

  // Read back the registers and some table entries
  function automatic void push_readback(int table_samples);
    int entry;
    expect_read("register_readback", ADDR_WORD_COUNT, cfg_word_count & register_mask(ADDR_WORD_COUNT), 0);
    /* verilator unroll_disable */
    for (int t = 0; t < 16; t++) begin
      expect_read("register_readback", ADDR_BOND + 16'(4 * t), cfg_bond[t] & register_mask(ADDR_BOND), 0);
      expect_read("register_readback", ADDR_ANGLE + 16'(4 * t), cfg_angle[t] & register_mask(ADDR_ANGLE), 0);
    end
    for (int n = 0; n < table_samples; n++) begin
      entry = int'(random_below(2 * PARTICLES));
      expect_read("table_readback", ADDR_TOPO + 16'(4 * entry), cfg_topo[entry], 0);
      expect_read("table_readback", ADDR_EXCL + 16'(4 * entry), cfg_excl[entry], 0);
    end
  endfunction

  // Load and configure a case in a process of its own, which keeps the callers small
  string prepare_name = "";
  int prepare_samples = 0;
  int prepare_command = 0;
  int prepare_served = 0;

  task automatic prepare_case(string name, int table_samples);
    prepare_name = name;
    prepare_samples = table_samples;
    prepare_command++;
    while (prepare_served != prepare_command) begin
      @(posedge core_clk);
    end
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (prepare_served != prepare_command) begin
        int command;
        command = prepare_command;
        load_case(prepare_name);
        push_configuration(1'b0);
        push_readback(prepare_samples);
        ops_run();
        $display("case %s configured at core cycle %0d", prepare_name, cycle);
        prepare_served = command;
      end
    end
  end

  // Run a case from its configuration to its last drain
  task automatic run_case(string name, int table_samples);
    prepare_case(name, table_samples);
    run_steps(0, case_steps - 1);
  endtask

  // Registers read zero after a core reset, then get the case values again
  task automatic restore_registers();
    expect_read("core_reset_clears_registers", ADDR_WORD_COUNT, 32'h0, 0);
    expect_read("core_reset_clears_registers", ADDR_BOND + 16'(4 * random_below(16)), 32'h0, 0);
    expect_read("core_reset_clears_registers", ADDR_ANGLE + 16'(4 * random_below(16)), 32'h0, 0);
    push_configuration(1'b1);
    ops_run();
  endtask

  // Finish steps after a core reset, with the last position held until the registers are back
  task automatic recover_and_run(int first, int last);
    core_abort = 1'b0;
    config_done = 1'b0;
    gate_first_last = 1'b1;
    fork
      run_steps(first, last);
      begin
        wait_core_ready();
        restore_registers();
        config_done = 1'b1;
      end
    join
    gate_first_last = 1'b0;
  endtask

  // Scenario helpers

  function automatic void set_full_rate();
    pos_gap_percent = 0;
    pos_shuffle = 1'b0;
    pos_duplicate_percent = 0;
    pos_junk_after_last = 1'b0;
    pair_gap_percent = 0;
    pair_junk_fields = 1'b0;
    pair_hold = 1'b0;
    force_ready_percent = 100;
    force_hold_step = -1;
    force_hold_cycles = 0;
    ahb_gap_max = 0;
    ahb_idle_select = 1'b0;
  endfunction

  function automatic void set_back_pressure();
    pos_gap_percent = 15;
    pos_shuffle = 1'b1;
    pos_duplicate_percent = 3;
    pos_junk_after_last = 1'b0;
    pair_gap_percent = 25;
    pair_junk_fields = 1'b1;
    pair_hold = 1'b0;
    force_ready_percent = 60;
    force_hold_step = -1;
    force_hold_cycles = 0;
    ahb_gap_max = 3;
    ahb_idle_select = 1'b1;
  endfunction

  task automatic wait_core_cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_fab_cycles(int count);
    repeat (count) begin
      @(posedge fab_clk);
    end
  endtask

  // Wait until the step that the force agent waits for has computed some cycles
  task automatic wait_in_compute(int step, int cycles);
    while (!(force_agent_step == step && mon_in_step && !mon_pair_done && cycle >= mon_comp_start + cycles)) begin
      if (!steps_running) begin
        fail("bench_trigger", "the steps ended before the trigger");
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Issue a request at a falling edge, so that it starts at the next rising edge
  task automatic issue_at_next_edge(bit write, logic [15:0] address, logic [31:0] wdata, output int id,
                                    output real planned);
    @(negedge fab_clk);
    while (rq_placed != rq_issued || m_data >= 0 || m_reset_left > 0 || !ahb_hready) begin
      @(negedge fab_clk);
    end
    id = ahb_issue(1'b1, HTRANS_NONSEQ, write, HSIZE_WORD, address, wdata, 0);
    planned = $realtime + fab_period / 2.0;
  endtask

  function automatic void check_planned_start(int id, real planned);
    real start;
    start = rq_start_time[id % QUEUE];
    if (start < planned - 0.01 || start > planned + 0.01) begin
      fail("bench_timing", $sformatf("access started at %0.2f ns, planned %0.2f ns", start, planned));
    end
  endfunction

  task automatic power_on();
    repeat (40) begin
      @(posedge core_clk);
    end
    #(core_period * 0.25);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Test: workload

  task automatic test_workload();
    require("forces");
    require("R2 momentum");
    require("flags");
    require("load_overlaps_drain");
    set_full_rate();
    run_case("workload", 0);
    if (mon_overlap_seen) begin
      pass("load_overlaps_drain");
    end
    if (mon_step_cycles_count != case_steps) begin
      fail("step_time", $sformatf("%0d step times measured for %0d steps", mon_step_cycles_count, case_steps));
    end
    $display("FIGURE step_cycles %0d", mon_step_cycles_max);
    $display("workload: longest step %0d cycles, specified limit 448", mon_step_cycles_max);
  endtask

  // Test: streams under back-pressure

  task automatic stream_case(string name, bit full_rate_pairs);
    int errors_before;
    errors_before = error_count;
    set_back_pressure();
    if (full_rate_pairs) begin
      pair_gap_percent = 0;
    end
    run_case(name, 4);
    scenario_verdict({"case_", name}, errors_before);
  endtask

  task automatic test_streams();
    int duplicates_before;
    string names [7];
    require("case_count0");
    require("case_count256");
    require("case_empty_pairs");
    require("case_exclusions");
    require("case_overflow");
    require("case_bank_hits");
    require("case_bank_rows");
    require("pos_overwrite");
    duplicates_before = duplicates_sent;
    names = '{"count0", "count256", "empty_pairs", "exclusions", "overflow", "bank_hits", "bank_rows"};
    /* verilator unroll_disable */
    foreach (names[n]) begin
      stream_case(names[n], names[n] == "bank_hits" || names[n] == "bank_rows");
    end
    if (duplicates_sent > duplicates_before && check_passes.exists("case_count256")) begin
      pass("pos_overwrite");
    end
  endtask

  // Test: design review cases

  function automatic void check_bend();
    int first;
    int last;
    first = -1;
    last = -1;
    for (int p = 0; p < PARTICLES; p++) begin
      if (position_component(pos_mem[p], 0) == -512 && position_component(pos_mem[p], 1) == 50 &&
          position_component(pos_mem[p], 2) == 0) begin
        first = p;
      end
      if (position_component(pos_mem[p], 0) == 512 && position_component(pos_mem[p], 1) == 0 &&
          position_component(pos_mem[p], 2) == 0) begin
        last = p;
      end
    end
    if (first < 0 || last < 0) begin
      fail("R1 bend_restoring", "the bend case has no particle at (-512, 50, 0) or (512, 0, 0)");
    end else if (force_component(received[first], 1) >= 0 || force_component(received[last], 1) >= 0) begin
      fail("R1 bend_restoring", $sformatf("end forces %s and %s do not pull down", force_text(received[first]),
                                          force_text(received[last])));
    end else begin
      $display("bend: F_i %s, F_k %s", force_text(received[first]), force_text(received[last]));
      pass("R1 bend_restoring");
    end
  endfunction

  // STATUS while the drain is held and the next step is loaded
  task automatic check_loaded_status(int drained_before);
    while (!(pos_agent_step == 1 && pos_agent_last_taken)) begin
      @(posedge fab_clk);
    end
    expect_masked("status_loaded", ADDR_STATUS, 32'h0000_0060, 32'h0000_01F0);
    expect_read("core_state_pending", ADDR_WORD_COUNT, 32'h0, 1);
    expect_write("core_state_pending", ADDR_BOND, 32'h0, 1);
    expect_read("core_state_pending", ADDR_EXCL, 32'h0, 1);
    ops_run();
    if (mon_steps_drained != drained_before) begin
      fail("status_loaded", "the held drain ended before the STATUS read");
    end
  endtask

  task automatic test_review();
    int errors_before;
    int drained_before;
    require("R1 bend_restoring");
    require("R3 two_steps");
    require("R6 load_after_last");
    require("R7 repeat_particle");
    require("status_loaded");
    require("core_state_pending");

    // R1: the bend pulls both ends down
    set_full_rate();
    run_case("bend", 0);
    check_bend();

    // R7: words naming a particle twice
    set_back_pressure();
    errors_before = error_count;
    run_case("repeat", 2);
    scenario_verdict("R7 repeat_particle", errors_before);

    // R3: positions changed between two steps
    set_back_pressure();
    errors_before = error_count;
    run_case("two_steps", 2);
    scenario_verdict("R3 two_steps", errors_before);

    // R6: the next load behind a drain held for 500 cycles, with pos_valid kept high
    set_full_rate();
    force_hold_step = 0;
    force_hold_cycles = 500;
    pos_junk_after_last = 1'b1;
    errors_before = error_count;
    prepare_case("two_steps", 0);
    drained_before = mon_steps_drained;
    fork
      run_steps(0, 1);
      check_loaded_status(drained_before);
    join
    scenario_verdict("R6 load_after_last", errors_before);
    set_full_rate();
  endtask

  // Test: AHB-Lite slave

  function automatic void push_register_checks();
    logic [31:0] value;
    logic [15:0] unmapped [12];

    expect_read("ahb_id", ADDR_ID, ID_VALUE, 0);
    expect_read("ahb_status_idle", ADDR_STATUS, 32'h0, 0);

    // WORD_COUNT range
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      value = (n == 3) ? 32'd256 : random_below(257);
      expect_write("ahb_word_count", ADDR_WORD_COUNT, value, 0);
      expect_read("ahb_word_count", ADDR_WORD_COUNT, value, 0);
    end
    expect_write("ahb_word_count_limit", ADDR_WORD_COUNT, 32'd257, 1);
    expect_read("ahb_word_count_limit", ADDR_WORD_COUNT, 32'd256, 0);
    expect_write("ahb_word_count_limit", ADDR_WORD_COUNT, 32'h0000_01FF, 1);
    expect_read("ahb_word_count_limit", ADDR_WORD_COUNT, 32'd256, 0);

    // Type registers read back through the Booth digits
    /* verilator unroll_disable */
    for (int t = 0; t < 16; t++) begin
      case (t)
        0: value = 32'hF000_0000;
        1: value = 32'h0FFF_FFFF;
        2: value = 32'h0555_5555;
        3: value = 32'h0AAA_AAAA;
        4: value = 32'h0800_8000;
        5: value = 32'h0001_0001;
        default: value = random32();
      endcase
      expect_write("ahb_bond_readback", ADDR_BOND + 16'(4 * t), value, 0);
      expect_read("ahb_bond_readback", ADDR_BOND + 16'(4 * t), value & 32'h0FFF_FFFF, 0);
      value = (t < 4) ? {16'hFFFF, 16'hFFFF >> (4 * t)} : random32();
      expect_write("ahb_angle_readback", ADDR_ANGLE + 16'(4 * t), value, 0);
      expect_read("ahb_angle_readback", ADDR_ANGLE + 16'(4 * t), value & 32'h0000_FFFF, 0);
    end

    // Write then read back to back, which must read the new value
    value = random_below(257);
    add_op("ahb_write_read_order", 1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_WORD_COUNT, value, '0, '0, 0, 0);
    add_op("ahb_write_read_order", 1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_WORD_COUNT, '0, value, '1, 0, 0);

    // Wrong sizes change nothing
    /* verilator unroll_disable */
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        add_op("ahb_size_error", 1'b1, HTRANS_NONSEQ, 1'b1, 3'(size), ADDR_WORD_COUNT, value + 1, '0, '0, 1, -1);
        add_op("ahb_size_error", 1'b1, HTRANS_NONSEQ, 1'b0, 3'(size), ADDR_ID, '0, '0, '0, 1, -1);
      end
    end
    expect_read("ahb_size_error", ADDR_WORD_COUNT, value, 0);

    // Unaligned addresses change nothing
    /* verilator unroll_disable */
    for (int offset = 1; offset < 4; offset++) begin
      expect_write("ahb_unaligned_error", ADDR_WORD_COUNT + 16'(offset), value + 1, 1);
      expect_read("ahb_unaligned_error", ADDR_STATUS + 16'(offset), 32'h0, 1);
      expect_write("ahb_unaligned_error", ADDR_TOPO + 16'(offset), 32'h0, 1);
    end
    expect_read("ahb_unaligned_error", ADDR_WORD_COUNT, value, 0);

    // Unmapped addresses
    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h0140, 16'h01FC, 16'h0240, 16'h0FFC, 16'h1800,
                 16'h1FFC, 16'h2800, 16'h4000, 16'hFFFC};
    /* verilator unroll_disable */
    foreach (unmapped[n]) begin
      expect_read("ahb_unmapped_error", unmapped[n], 32'h0, 1);
      expect_write("ahb_unmapped_error", unmapped[n], random32(), 1);
    end
    expect_read("ahb_unmapped_error", ADDR_WORD_COUNT, value, 0);

    // A write with hsel low belongs to the other slave, which may stall the next address phase
    add_op("ahb_hsel", 1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_WORD_COUNT, value ^ 32'h1, '0, '0, 0, 0);
    add_op("ahb_hsel", 1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_WORD_COUNT, '0, value, '1, 0, 0);
    add_op("ahb_hsel", 1'b0, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, '0, '0, '0, 0, 0);
    add_op("ahb_hsel", 1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, '0, ID_VALUE, '1, 0, 0);
    add_op("ahb_hsel", 1'b0, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_STATUS, '0, '0, '0, 0, 0);
    add_op("ahb_hsel", 1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_WORD_COUNT, value, '0, '0, 0, 0);

    // An INCR burst with SEQ and BUSY transfers
    add_op("ahb_burst", 1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, '0, ID_VALUE, '1, 0, 0);
    add_op("ahb_burst", 1'b1, HTRANS_BUSY, 1'b0, HSIZE_WORD, ADDR_STATUS, '0, '0, '0, 0, 0);
    add_op("ahb_burst", 1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, ADDR_STATUS, '0, 32'h0, '1, 0, 0);
    add_op("ahb_burst", 1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, ADDR_WORD_COUNT, '0, value, '1, 0, 0);

    // WORD_COUNT counts as a whole 32-bit value
    expect_write("ahb_word_count_limit", ADDR_WORD_COUNT, 32'h0000_1000, 1);
    expect_write("ahb_word_count_limit", ADDR_WORD_COUNT, 32'hFFFF_FE10, 1);
    expect_read("ahb_word_count_limit", ADDR_WORD_COUNT, value, 0);

    // Reserved STATUS bits and the read-only ID
    expect_write("ahb_status_write", ADDR_STATUS, 32'hFFFF_FFFC, 0);
    expect_read("ahb_status_write", ADDR_STATUS, 32'h0, 0);
    expect_write("ahb_id", ADDR_ID, 32'h0, 1);
    expect_read("ahb_id", ADDR_ID, ID_VALUE, 0);
  endfunction

  // Table halves and the staging register
  function automatic void push_entry(string check, logic [15:0] base, int entry, logic [31:0] low, logic [31:0] high);
    expect_write(check, base + 16'(8 * entry), low, 0);
    expect_write(check, base + 16'(8 * entry + 4), high, 0);
    expect_read(check, base + 16'(8 * entry), low, 0);
    expect_read(check, base + 16'(8 * entry + 4), high, 0);
  endfunction

  function automatic void push_staging_checks();
    int entry;
    int other;

    // Plain commits in both tables
    /* verilator unroll_disable */
    for (int n = 0; n < 6; n++) begin
      push_entry("ahb_table_readback", n % 2 == 1 ? ADDR_EXCL : ADDR_TOPO, 20 + n, random32(), random32());
    end
    entry = 17;
    other = 18;
    push_entry("ahb_table_readback", ADDR_TOPO, entry, 32'h1111_1111, 32'h2222_2222);
    push_entry("ahb_table_readback", ADDR_TOPO, other, 32'h3333_3333, 32'h4444_4444);
    push_entry("ahb_table_readback", ADDR_EXCL, entry, 32'h5555_5555, 32'h6666_6666);

    // A high half alone is refused
    expect_write("staging_high_alone", ADDR_TOPO + 16'(8 * entry + 4), 32'hDEAD_0001, 1);
    expect_read("staging_high_alone", ADDR_TOPO + 16'(8 * entry + 4), 32'h2222_2222, 0);

    // A high half of another index is refused and empties the staging register
    expect_write("staging_index_mismatch", ADDR_TOPO + 16'(8 * entry), 32'hDEAD_0002, 0);
    expect_write("staging_index_mismatch", ADDR_TOPO + 16'(8 * other + 4), 32'hDEAD_0003, 1);
    expect_write("staging_index_mismatch", ADDR_TOPO + 16'(8 * entry + 4), 32'hDEAD_0004, 1);
    expect_read("staging_index_mismatch", ADDR_TOPO + 16'(8 * entry), 32'h1111_1111, 0);
    expect_read("staging_index_mismatch", ADDR_TOPO + 16'(8 * entry + 4), 32'h2222_2222, 0);
    expect_read("staging_index_mismatch", ADDR_TOPO + 16'(8 * other), 32'h3333_3333, 0);
    expect_read("staging_index_mismatch", ADDR_TOPO + 16'(8 * other + 4), 32'h4444_4444, 0);

    // A high half of the other table is refused
    expect_write("staging_table_mismatch", ADDR_TOPO + 16'(8 * entry), 32'hDEAD_0005, 0);
    expect_write("staging_table_mismatch", ADDR_EXCL + 16'(8 * entry + 4), 32'hDEAD_0006, 1);
    expect_read("staging_table_mismatch", ADDR_EXCL + 16'(8 * entry + 4), 32'h6666_6666, 0);
    expect_read("staging_table_mismatch", ADDR_TOPO + 16'(8 * entry), 32'h1111_1111, 0);

    // A second low half replaces the first
    expect_write("staging_replace", ADDR_TOPO + 16'(8 * entry), 32'hDEAD_0007, 0);
    expect_write("staging_replace", ADDR_TOPO + 16'(8 * other), 32'h7777_7777, 0);
    expect_write("staging_replace", ADDR_TOPO + 16'(8 * other + 4), 32'h8888_8888, 0);
    expect_read("staging_replace", ADDR_TOPO + 16'(8 * entry), 32'h1111_1111, 0);
    expect_read("staging_replace", ADDR_TOPO + 16'(8 * other), 32'h7777_7777, 0);
    expect_read("staging_replace", ADDR_TOPO + 16'(8 * other + 4), 32'h8888_8888, 0);

    // A table write refused for its size or alignment empties the staging register
    expect_write("staging_error_write", ADDR_TOPO + 16'(8 * other), 32'hDEAD_0008, 0);
    add_op("staging_error_write", 1'b1, HTRANS_NONSEQ, 1'b1, 3'b001, ADDR_TOPO + 16'(8 * entry), 32'h0, '0, '0, 1, -1);
    expect_write("staging_error_write", ADDR_TOPO + 16'(8 * other + 4), 32'hDEAD_0009, 1);
    expect_write("staging_error_write", ADDR_EXCL + 16'(8 * other), 32'hDEAD_000A, 0);
    expect_write("staging_error_write", ADDR_EXCL + 16'(8 * other + 2), 32'h0, 1);
    expect_write("staging_error_write", ADDR_EXCL + 16'(8 * other + 4), 32'hDEAD_000B, 1);
    expect_read("staging_error_write", ADDR_TOPO + 16'(8 * other), 32'h7777_7777, 0);
    expect_read("staging_error_write", ADDR_TOPO + 16'(8 * other + 4), 32'h8888_8888, 0);

    // Reads, other registers and errors outside the tables leave the staging register alone
    expect_write("staging_keeps", ADDR_EXCL + 16'(8 * other), 32'h9999_9999, 0);
    expect_read("staging_keeps", ADDR_EXCL + 16'(8 * other), cfg_excl[2 * other], 0);
    expect_write("staging_keeps", ADDR_WORD_COUNT, 32'd12, 0);
    expect_write("staging_keeps", ADDR_WORD_COUNT, 32'd300, 1);
    expect_write("staging_keeps", ADDR_ID, 32'h0, 1);
    expect_write("staging_keeps", 16'h1800, 32'h0, 1);
    // Writes to registers at the high-half word offset (STATUS, an odd
    // BOND word) are no table writes either; zero clears no flag, and the
    // BOND word gets its own value again
    expect_write("staging_keeps", ADDR_STATUS, 32'h0, 0);
    expect_write("staging_keeps", ADDR_BOND + 16'h0004, cfg_bond[1], 0);
    expect_read("staging_keeps", ADDR_EXCL + 16'(8 * other + 4), cfg_excl[2 * other + 1], 0);
    expect_write("staging_keeps", ADDR_EXCL + 16'(8 * other + 4), 32'hAAAA_AAAA, 0);
    expect_read("staging_keeps", ADDR_EXCL + 16'(8 * other), 32'h9999_9999, 0);
    expect_read("staging_keeps", ADDR_EXCL + 16'(8 * other + 4), 32'hAAAA_AAAA, 0);
  endfunction

  // Core state during a step: ERROR, and the step sees none of it
  task automatic ahb_step_checks();
    int entry;
    int errors_before;

    prepare_case("two_steps", 0);
    set_back_pressure();
    pair_hold = 1'b1;
    entry = 40;
    errors_before = error_count;

    // Stage a low half that compute must make stale
    expect_write("staging_stale_low", ADDR_EXCL + 16'(8 * entry), 32'hBAD0_0001, 0);
    ops_run();
    fork
      run_steps(0, 0);
      begin
        wait_in_compute(0, 4);
        expect_read("core_state_in_step", ADDR_WORD_COUNT, 32'h0, 1);
        expect_write("core_state_in_step", ADDR_WORD_COUNT, 32'd3, 1);
        expect_read("core_state_in_step", ADDR_BOND + 16'h4, 32'h0, 1);
        expect_write("core_state_in_step", ADDR_ANGLE + 16'h8, 32'h1234, 1);
        expect_read("core_state_in_step", ADDR_TOPO, 32'h0, 1);
        expect_write("staging_stale_low", ADDR_EXCL + 16'(8 * entry), 32'hBAD0_0002, 1);
        expect_write("core_state_in_step", ADDR_TOPO + 16'h4, 32'h0, 1);
        expect_read("core_state_in_step", ADDR_EXCL + 16'h8, 32'h0, 1);
        expect_read("ahb_id", ADDR_ID, ID_VALUE, 0);
        expect_masked("status_computing", ADDR_STATUS, 32'h0000_0010, 32'hFFFF_FFFC);
        expect_write("status_computing", ADDR_STATUS, 32'h0, 0);
        ops_run();
        if (!(mon_in_step && !mon_pair_done)) begin
          fail("core_state_in_step", "compute ended before the accesses");
        end
        pair_hold = 1'b0;
      end
    join

    // After compute the high half must not commit either low half
    expect_write("staging_stale_low", ADDR_EXCL + 16'(8 * entry + 4), 32'hBAD0_0003, 1);
    expect_read("staging_stale_low", ADDR_EXCL + 16'(8 * entry), cfg_excl[2 * entry], 0);
    expect_read("staging_stale_low", ADDR_EXCL + 16'(8 * entry + 4), cfg_excl[2 * entry + 1], 0);
    push_readback(2);
    ops_run();

    // Second step with the same configuration
    run_steps(1, 1);
    scenario_verdict("core_state_locked_in_step", errors_before);
  endtask

  // STATUS and core state while the core is in reset
  task automatic ahb_core_reset_checks();
    logic [31:0] value;
    bit response;
    bit aborted;
    int id;
    real planned;

    /* verilator unroll_disable */
    for (int offset = 0; offset < 16; offset += 2) begin
      // A STATUS read in flight when core_rst_n falls
      issue_at_next_edge(1'b0, ADDR_STATUS, 32'h0, id, planned);
      fork
        begin
          #(planned + (offset + 0.25) * core_period - $realtime);
          core_reset_now((offset == 0 ? 700.0 : 200.0) * core_period);
        end
        begin
          ahb_wait(id, value, response, aborted);
          if (response || aborted || (value !== 32'h0 && value !== STATUS_IN_RESET)) begin
            fail("status_read_in_flight_reset", $sformatf("STATUS read across the reset: 0x%08h, response %b", value,
                                                          response));
          end else if (core_fall_time > rq_start_time[id % QUEUE] && rq_end_time[id % QUEUE] > core_fall_time + 10 * fab_period) begin
            fail("status_read_in_flight_reset", "the read waited long after the reset began");
          end else begin
            pass("status_read_in_flight_reset");
          end

          // Accesses while the reset is held
          wait_fab_cycles(12);
          ops_in_core_reset = 1'b1;
          expect_read("status_in_core_reset", ADDR_STATUS, STATUS_IN_RESET, 0);
          expect_read("id_in_core_reset", ADDR_ID, ID_VALUE, 0);
          expect_write("status_write_in_core_reset", ADDR_STATUS, 32'h3, 1);
          if (offset == 0) begin
            expect_read("core_state_in_reset", ADDR_WORD_COUNT, 32'h0, 1);
            expect_write("core_state_in_reset", ADDR_WORD_COUNT, 32'd5, 1);
            expect_read("core_state_in_reset", ADDR_BOND, 32'h0, 1);
            expect_write("core_state_in_reset", ADDR_ANGLE, 32'h5, 1);
            expect_read("core_state_in_reset", ADDR_TOPO + 16'h100, 32'h0, 1);
            expect_write("core_state_in_reset", ADDR_TOPO + 16'h100, 32'h0, 1);
          end
          ops_in_core_reset = 1'b0;
          ops_run();
          if (core_rst_n !== 1'b0) begin
            fail("status_in_core_reset", "the core reset ended before the accesses");
          end
        end
      join
      check_planned_start(id, planned);
      core_abort = 1'b0;
      wait_core_ready();
    end
    restore_registers();
    push_readback(8);
    ops_run();
  endtask

  // Staging register against either reset
  task automatic ahb_staging_reset_checks();
    int entry;
    entry = 90;
    expect_write("staging_core_reset", ADDR_TOPO + 16'(8 * entry), 32'hBAD0_0010, 0);
    ops_run();
    core_reset(core_reset_min_ns());
    core_abort = 1'b0;
    wait_core_ready();
    expect_write("staging_core_reset", ADDR_TOPO + 16'(8 * entry + 4), 32'hBAD0_0011, 1);
    expect_read("staging_core_reset", ADDR_TOPO + 16'(8 * entry), cfg_topo[2 * entry], 0);
    expect_read("staging_core_reset", ADDR_TOPO + 16'(8 * entry + 4), cfg_topo[2 * entry + 1], 0);
    ops_run();
    restore_registers();

    expect_write("staging_fabric_reset", ADDR_EXCL + 16'(8 * entry), 32'hBAD0_0012, 0);
    ops_run();
    fab_reset(fab_reset_min_cycles());
    expect_write("staging_fabric_reset", ADDR_EXCL + 16'(8 * entry + 4), 32'hBAD0_0013, 1);
    expect_read("staging_fabric_reset", ADDR_EXCL + 16'(8 * entry), cfg_excl[2 * entry], 0);
    expect_read("staging_fabric_reset", ADDR_EXCL + 16'(8 * entry + 4), cfg_excl[2 * entry + 1], 0);
    ops_run();
  endtask

  task automatic test_ahb();
    require("ahb_id");
    require("ahb_size_error");
    require("ahb_unaligned_error");
    require("ahb_unmapped_error");
    require("ahb_word_count_limit");
    require("ahb_wait_states");
    require("ahb_error_two_cycle");
    require("ahb_idle_okay");
    require("ahb_hsel");
    require("ahb_burst");
    require("ahb_write_read_order");
    require("core_state_in_step");
    require("core_state_locked_in_step");
    require("staging_high_alone");
    require("staging_index_mismatch");
    require("staging_table_mismatch");
    require("staging_replace");
    require("staging_keeps");
    require("staging_error_write");
    require("staging_stale_low");
    require("staging_core_reset");
    require("staging_fabric_reset");
    require("status_computing");
    require("status_in_core_reset");
    require("status_read_in_flight_reset");
    require("core_state_in_reset");
    require("w1c_flags");

    set_back_pressure();
    prepare_case("count0", 0);
    push_register_checks();
    ops_run();
    push_staging_checks();
    ops_run();
    ahb_step_checks();
    ahb_core_reset_checks();
    ahb_staging_reset_checks();

    // Flags cleared one at a time
    set_back_pressure();
    status_w1c_test = 1'b1;
    run_case("overflow", 0);
    status_w1c_test = 1'b0;
  endtask

  // Test: each reset alone in mid-traffic

  // Wait for a trigger (0 load, 1 compute, 2 held drain) in a step, then pull core_rst_n low
  task automatic core_reset_during(string check, int kind, int step, int when, real low_ns);
    int errors_before;
    errors_before = error_count;
    core_abort = 1'b0;
    fork
      run_steps(0, case_steps - 1);
      begin
        if (kind == 0) begin
          while (!(pos_agent_step == step && pos_agent_count >= when) && steps_running) begin
            @(posedge core_clk);
          end
        end else if (kind == 1) begin
          wait_in_compute(step, when);
        end else begin
          while (!(force_agent_step == step && mon_force_wait && force_valid) && steps_running) begin
            @(posedge core_clk);
          end
          wait_core_cycles(when);
        end
        if (!steps_running) begin
          fail(check, "the steps ended before the reset");
        end else begin
          $display("%s: core reset at core cycle %0d", check, cycle);
          core_reset(low_ns);
        end
      end
    join
    force_hold_step = -1;
    recover_and_run(next_step, case_steps - 1);
    scenario_verdict(check, errors_before);
  endtask

  // Fabric reset in an access while a step computes, then a table write in the first cycle after it
  task automatic fabric_reset_mid_access();
    logic [31:0] data;
    bit response;
    bit aborted;
    int id [5];
    int entry;
    int errors_before;
    int reference;
    real planned;
    bit matched;

    errors_before = error_count;
    pair_hold = 1'b1;
    fork
      run_steps(0, 0);
      begin
        wait_in_compute(0, 3);
        id[0] = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_STATUS, 32'h0, 0);
        while (rq_start_cycle[id[0] % QUEUE] < 0) begin
          @(posedge fab_clk);
        end
        @(negedge fab_clk);
        fab_reset(fab_reset_min_cycles());
        expect_masked("fabric_reset_leaves_core", ADDR_STATUS, 32'h0000_0010, 32'hFFFF_FFFC);
        expect_read("fabric_reset_leaves_core", ADDR_WORD_COUNT, 32'h0, 1);
        ops_run();
        if (!(mon_in_step && !mon_pair_done)) begin
          fail("fabric_reset_leaves_core", "compute ended before the checks");
        end
        pair_hold = 1'b0;
      end
    join
    scenario_verdict("fabric_reset_leaves_core", errors_before);

    // A crossing write cut by the fabric reset, then a table word written in the first cycle
    entry = 200;
    id[0] = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_WORD_COUNT, 32'd99, 0);
    while (rq_start_cycle[id[0] % QUEUE] < 0) begin
      @(posedge fab_clk);
    end
    @(negedge fab_clk);
    @(negedge fab_clk);
    fab_reset_request = fab_reset_min_cycles();
    while (fab_reset_request != 0) begin
      @(negedge fab_clk);
    end
    id[1] = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_TOPO + 16'(8 * entry), 32'hC0DE_0001, 0);
    id[2] = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_TOPO + 16'(8 * entry + 4), 32'hC0DE_0002, 0);
    id[3] = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_TOPO + 16'(8 * entry), 32'h0, 0);
    id[4] = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_TOPO + 16'(8 * entry + 4), 32'h0, 0);
    /* verilator unroll_disable */
    for (int n = 0; n < 5; n++) begin
      ahb_wait(id[n], data, response, aborted);
      if (n == 0 && !aborted) begin
        fail("fabric_reset_mid_access", "the write was not cut by the fabric reset");
      end
      if (n == 1 && rq_start_cycle[id[1] % QUEUE] != fab_release_cycle) begin
        fail("R4 first_cycle_after_fabric_reset", "the write did not start in the first cycle after the reset");
      end
      if (n > 0 && (response || aborted)) begin
        fail("R4 first_cycle_after_fabric_reset", $sformatf("access %0d after the reset ended with ERROR", n));
      end
      if ((n == 3 && data !== 32'hC0DE_0001) || (n == 4 && data !== 32'hC0DE_0002)) begin
        fail("R4 first_cycle_after_fabric_reset", $sformatf("table half read back 0x%08h", data));
      end
      if (n > 0) begin
        check_wait_states(id[n], 1'b0);
      end
    end
    pass("R4 first_cycle_after_fabric_reset");

    // Repeat the first write once the crossing has settled, at the same phase of the two clocks,
    // which recurs every second fabric cycle. In simulation a synchronizer resolves alike at one
    // phase, so a reset that was answered in time leaves the first write with the same wait states.
    if (core_period == 1.0 && fab_period == 2.5) begin
      matched = 1'b0;
      /* verilator unroll_disable */
      for (int attempt = 0; attempt < 4 && !matched; attempt++) begin
        repeat (attempt) begin
          @(negedge fab_clk);
        end
        issue_at_next_edge(1'b1, ADDR_TOPO + 16'(8 * entry), 32'hC0DE_0001, reference, planned);
        ahb_wait(reference, data, response, aborted);
        if (!response && !aborted && (rq_start_cycle[reference % QUEUE] - fab_release_cycle) % 2 == 0) begin
          matched = 1'b1;
          if (rq_waits[id[1] % QUEUE] != rq_waits[reference % QUEUE]) begin
            fail("fabric_reset_first_wait_states",
                 $sformatf("first write after the fabric reset took %0d wait states, the same write at the same phase %0d",
                           rq_waits[id[1] % QUEUE], rq_waits[reference % QUEUE]));
          end else begin
            pass("fabric_reset_first_wait_states");
          end
        end
      end
      if (!matched) begin
        fail("fabric_reset_first_wait_states", "no repeat of the first write started at its clock phase");
      end
    end
    ahb_read(ADDR_WORD_COUNT, data, response, aborted);
    if (response || (data !== cfg_word_count && data !== 32'd99)) begin
      fail("fabric_reset_mid_access", $sformatf("WORD_COUNT 0x%08h after a cut write", data));
    end else begin
      pass("fabric_reset_mid_access");
    end

    // Put the case back
    expect_write("fabric_reset_mid_access", ADDR_WORD_COUNT, cfg_word_count, 0);
    expect_write("fabric_reset_mid_access", ADDR_TOPO + 16'(8 * entry), cfg_topo[2 * entry], 0);
    expect_write("fabric_reset_mid_access", ADDR_TOPO + 16'(8 * entry + 4), cfg_topo[2 * entry + 1], 0);
    ops_run();
  endtask

  task automatic test_resets();
    require("core_reset_mid_load");
    require("core_reset_mid_compute");
    require("R5 drain_reset_force_valid");
    require("fabric_reset_leaves_core");
    require("fabric_reset_mid_access");
    require("R4 first_cycle_after_fabric_reset");
    require("fabric_reset_first_wait_states");
    require("first_position_after_core_reset");
    require("core_reset_outputs");
    require("ahb_reset_outputs");
    require("core_reset_clears_registers");

    set_back_pressure();
    run_case("random", 4);

    // Core reset in each phase
    set_back_pressure();
    core_reset_during("core_reset_mid_load", 0, 0, 20 + int'(random_below(200)), (16 + random_below(30)) * core_period);
    core_reset_during("core_reset_mid_compute", 1, 1, 5 + int'(random_below(100)), core_reset_min_ns());
    force_hold_step = 2;
    force_hold_cycles = 100000;
    core_reset_during("R5 drain_reset_force_valid", 2, 2, 5, core_reset_min_ns());

    // Fabric reset alone
    set_back_pressure();
    fabric_reset_mid_access();
    run_steps(1, case_steps - 1);
  endtask

  // Test: minimum-length resets swept over a crossing access

  // One access of the given kind, started at the next rising edge
  task automatic sweep_access(int kind, int entry, output int id, output real planned);
    if (kind == 0) begin
      issue_at_next_edge(1'b1, ADDR_TOPO + 16'(8 * entry + 4), 32'h5EED_0002, id, planned);
    end else if (kind == 1) begin
      issue_at_next_edge(1'b0, ADDR_TOPO + 16'(8 * entry), 32'h0, id, planned);
    end else begin
      issue_at_next_edge(1'b0, ADDR_STATUS, 32'h0, id, planned);
    end
  endtask

  string reset_names [3] = '{"core", "fabric", "both"};
  string access_names [3] = '{"commit", "read", "status"};

  // Sweep a reset (0 core, 1 fabric, 2 both) over every cycle of an access (0 commit, 1 table read, 2 STATUS read)
  task automatic reset_sweep(int resets, int kind);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    bit response;
    bit aborted;
    bit read_response;
    bit read_aborted;
    int id;
    int entry;
    int span;
    int points;
    real planned;
    string check;

    check = {"reset_sweep_", reset_names[resets], "_", access_names[kind]};
    require(check);
    entry = 100 + kind;

    // Measure the access without a reset
    expect_write(check, ADDR_TOPO + 16'(8 * entry), 32'h5EED_0001, 0);
    ops_run();
    sweep_access(kind, entry, id, planned);
    ahb_wait(id, data, response, aborted);
    span = int'(rq_end_cycle[id % QUEUE] - rq_start_cycle[id % QUEUE]);
    points = (resets == 0) ? int'((span + 1) * fab_period / core_period) + 1 : span + 2;
    expect_write(check, ADDR_TOPO + 16'(8 * entry), cfg_topo[2 * entry], 0);
    expect_write(check, ADDR_TOPO + 16'(8 * entry + 4), cfg_topo[2 * entry + 1], 0);
    ops_run();

    for (int offset = 0; offset < points; offset++) begin
      // Stage a low half, which every reset must drop
      expect_write(check, ADDR_TOPO + 16'(8 * entry), 32'h5EED_0001, 0);
      ops_run();
      sweep_access(kind, entry, id, planned);
      fork
        begin
          if (resets == 0) begin
            #(planned + (offset + 0.25) * core_period - $realtime);
            core_reset_now(core_reset_min_ns());
          end else begin
            @(posedge fab_clk);
            repeat (offset + 1) begin
              @(negedge fab_clk);
            end
            if (resets == 2) begin
              fork
                fab_reset(fab_reset_min_cycles());
                begin
                  @(posedge fab_clk);
                  #(core_period * 0.25);
                  core_reset_now(core_reset_min_ns());
                end
              join
            end else begin
              fab_reset(fab_reset_min_cycles());
            end
          end
        end
        ahb_wait(id, data, response, aborted);
      join
      check_planned_start(id, planned);

      // The outcome of the cut access
      if (!aborted) begin
        if (kind == 2 && (response || (data !== 32'h0 && data !== STATUS_IN_RESET))) begin
          fail(check, $sformatf("offset %0d: STATUS 0x%08h, response %b", offset, data, response));
        end
        if (kind == 1 && !response && data !== cfg_topo[2 * entry]) begin
          fail(check, $sformatf("offset %0d: table read 0x%08h", offset, data));
        end
        if (resets != 1 && core_fall_time > rq_start_time[id % QUEUE] && rq_end_time[id % QUEUE] > core_fall_time + 10 * fab_period) begin
          fail(check, $sformatf("offset %0d: the access ended %0.1f ns after core_rst_n fell", offset,
                                rq_end_time[id % QUEUE] - core_fall_time));
        end
      end
      core_abort = 1'b0;
      if (resets != 1) begin
        wait_core_ready();
        expect_write(check, ADDR_WORD_COUNT, cfg_word_count, 0);
      end

      // The staging register is empty after any reset
      expect_read(check, ADDR_WORD_COUNT, cfg_word_count, 0);
      expect_write(check, ADDR_TOPO + 16'(8 * entry + 4), 32'h5EED_0003, 1);
      ops_run();
      ahb_read(ADDR_TOPO + 16'(8 * entry), low, read_response, read_aborted);
      if (!read_response && !read_aborted) begin
        ahb_read(ADDR_TOPO + 16'(8 * entry + 4), high, read_response, read_aborted);
      end
      if (read_response || read_aborted) begin
        fail(check, $sformatf("offset %0d: the entry could not be read back", offset));
      end else if (kind == 0 && !aborted && !response && {high, low} !== {32'h5EED_0002, 32'h5EED_0001}) begin
        fail(check, $sformatf("offset %0d: commit ended OKAY but the entry holds 0x%08h_%08h", offset, high, low));
      end else if ((kind != 0 || {high, low} !== {32'h5EED_0002, 32'h5EED_0001}) &&
                   {high, low} !== {cfg_topo[2 * entry + 1], cfg_topo[2 * entry]}) begin
        fail(check, $sformatf("offset %0d: entry holds 0x%08h_%08h", offset, high, low));
      end else begin
        pass(check);
      end

      // Put the entry back
      expect_write(check, ADDR_TOPO + 16'(8 * entry), cfg_topo[2 * entry], 0);
      expect_write(check, ADDR_TOPO + 16'(8 * entry + 4), cfg_topo[2 * entry + 1], 0);
      ops_run();
    end
    $display("%s: %0d reset starts over an access of %0d fabric cycles", check, points, span);
  endtask

  task automatic test_reset_sweep();
    set_back_pressure();
    ahb_gap_max = 0;
    prepare_case("empty_pairs", 0);
    /* verilator unroll_disable */
    for (int resets = 0; resets < 3; resets++) begin
      /* verilator unroll_disable */
      for (int kind = 0; kind < 3; kind++) begin
        reset_sweep(resets, kind);
      end
    end

    // The block still works
    configure(1'b1);
    push_readback(16);
    ops_run();
    run_steps(0, case_steps - 1);
  endtask

  // Test: minimum-length resets from random states

  task automatic test_reset_random();
    int resets;
    int delay;
    int errors_before;
    real skew;

    require("reset_random_core");
    require("reset_random_fabric");
    require("reset_random_both");
    set_back_pressure();
    run_case("random", 4);

    /* verilator unroll_disable */
    for (int round = 0; round < 9; round++) begin
      resets = round % 3;
      delay = int'(random_below(1200));
      skew = random_below(20) * 0.5;
      errors_before = error_count;
      set_back_pressure();
      traffic_on = 1'b1;
      fork
        run_steps(round % case_steps, case_steps - 1);
        begin
          wait_core_cycles(delay);
          $display("round %0d: %s reset at core cycle %0d", round, reset_names[resets], cycle);
          if (resets == 0) begin
            core_reset(core_reset_min_ns());
          end else if (resets == 1) begin
            fab_reset(fab_reset_min_cycles());
          end else begin
            fork
              core_reset(core_reset_min_ns());
              begin
                #(skew);
                fab_reset(fab_reset_min_cycles());
              end
            join
          end
          traffic_on = 1'b0;
        end
      join
      if (core_abort) begin
        recover_and_run(next_step, case_steps - 1);
      end else if (next_step < case_steps) begin
        run_steps(next_step, case_steps - 1);
      end
      scenario_verdict({"reset_random_", reset_names[resets]}, errors_before);
    end
  endtask

  // Test: random case with random back-pressure and background traffic

  task automatic test_random();
    require("forces");
    require("flags");
    require("traffic");
    set_back_pressure();
    force_ready_percent = 30 + int'(random_below(70));
    pair_gap_percent = int'(random_below(50));
    pos_gap_percent = int'(random_below(40));
    prepare_case("random", 8);
    traffic_on = 1'b1;
    run_steps(0, case_steps - 1);
    traffic_on = 1'b0;
    run_case("count256", 2);
  endtask

  // Test: arithmetic edges, pair rate and a core reset inside the previous one's handshake

  // Pull core_rst_n low twice, gap cycles apart, under back-to-back WORD_COUNT writes. A write
  // refused in reset changes nothing, so WORD_COUNT reads zero unless one ended OKAY after both.
  task automatic double_core_reset(int gap);
    logic [31:0] data;
    logic [31:0] expected;
    bit response;
    bit aborted;
    bit writing;
    int id;
    int writes;
    int errors;
    int errors_before;
    real last_rise;

    errors_before = error_count;
    writing = 1'b1;
    writes = 0;
    errors = 0;
    expected = 32'h0;
    last_rise = 1.0e9;
    fork
      begin
        while (writes < 2) begin
          @(posedge core_clk);
        end
        core_reset(core_reset_min_ns());
        wait_core_cycles(gap);
        #(core_period * 0.25);
        core_reset_now(core_reset_min_ns());
        last_rise = $realtime;
        writing = 1'b0;
      end
      begin
        while (writing) begin
          id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_WORD_COUNT, 32'(1 + writes % 256), 0);
          ahb_wait(id, data, response, aborted);
          writes++;
          if (response) begin
            errors++;
          end else if (!aborted && rq_end_time[id % QUEUE] > last_rise) begin
            expected = rq_wdata[id % QUEUE];
          end
        end
      end
    join
    core_abort = 1'b0;
    $display("double core reset, gap %0d: %0d writes, %0d refused", gap, writes, errors);
    wait_core_ready();
    ahb_read(ADDR_WORD_COUNT, data, response, aborted);
    if (response || aborted || data !== expected) begin
      fail("double_core_reset", $sformatf("gap %0d: WORD_COUNT 0x%08h (response %b), expected 0x%08h after %0d writes",
                                          gap, data, response, expected, writes));
    end else if (errors == 0 || errors == writes) begin
      fail("double_core_reset", $sformatf("gap %0d: %0d of %0d writes ended with ERROR", gap, errors, writes));
    end
    scenario_verdict("double_core_reset", errors_before);
  endtask

  task automatic test_edges();
    int errors_before;
    require("case_rounding");
    require("case_pair_rate");
    require("pair_rate");
    require("double_core_reset");
    require("core_reset_clears_registers");

    // Rounding and normalization edges of the bonded arithmetic
    set_full_rate();
    errors_before = error_count;
    run_case("rounding", 2);
    scenario_verdict("case_rounding", errors_before);

    // With no words and three banks per beat, the pair intake takes a beat every cycle, so
    // 256 beats need 256 cycles plus the 64 that the step limit leaves for fill and tail
    errors_before = error_count;
    run_case("pair_rate", 0);
    scenario_verdict("case_pair_rate", errors_before);
    if (mon_step_cycles_last > 256 + 64) begin
      fail("pair_rate", $sformatf("256 beats took %0d cycles, expected at most 320", mon_step_cycles_last));
    end else begin
      pass("pair_rate");
    end

    // A second core reset in each cycle of the first one's release
    /* verilator unroll_disable */
    for (int gap = 0; gap < 14; gap++) begin
      double_core_reset(gap);
    end

    // Put the registers back and run the pair step again
    restore_registers();
    run_steps(0, case_steps - 1);
  endtask

  // Test: core resets shorter than the minimum, each inside the handshake of the one before

  // Pull core_rst_n low for the minimum, then for only a few cycles, gap cycles after the first
  // ends, under WORD_COUNT writes of distinct values spaced by idle cycles. The second reset is
  // below the minimum on purpose. The crossing still answers it before the core takes requests
  // again, so a write that ended with ERROR leaves no trace, and WORD_COUNT ends at zero or at a
  // value whose write ended OKAY.
  task automatic short_core_reset(int phase, int gap, int low_cycles, int spacing);
    logic [31:0] data;
    logic [31:0] value;
    bit response;
    bit aborted;
    bit writing;
    bit accepted [257];
    int id;
    int writes;
    int errors;

    writing = 1'b1;
    writes = 0;
    errors = 0;
    foreach (accepted[n]) begin
      accepted[n] = 1'b0;
    end
    fork
      begin
        while (writes < 2) begin
          @(posedge core_clk);
        end
        wait_core_cycles(phase);
        core_reset(core_reset_min_ns());
        wait_core_cycles(gap);
        #(core_period * 0.25);
        core_reset_now(low_cycles * core_period);
        writing = 1'b0;
      end
      begin
        while (writing) begin
          value = 32'(1 + writes % 256);
          id = ahb_issue(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_WORD_COUNT, value, spacing);
          ahb_wait(id, data, response, aborted);
          writes++;
          if (response) begin
            errors++;
          end else if (!aborted) begin
            accepted[value] = 1'b1;
          end
        end
      end
    join
    core_abort = 1'b0;
    wait_core_ready();
    ahb_read(ADDR_WORD_COUNT, data, response, aborted);
    if (trace) begin
      $display("short core reset of %0d cycles, phase %0d, gap %0d, spacing %0d: %0d writes, %0d refused, WORD_COUNT %0d",
               low_cycles, phase, gap, spacing, writes, errors, data);
    end
    if (response || aborted || data > 256 || (data != 0 && !accepted[data])) begin
      fail("short_core_reset", $sformatf("%0d cycles, phase %0d, gap %0d, spacing %0d: WORD_COUNT 0x%08h (response %b) after %0d writes",
                                         low_cycles, phase, gap, spacing, data, response, writes));
    end else if (errors == 0 || errors == writes) begin
      fail("short_core_reset", $sformatf("%0d cycles, phase %0d, gap %0d, spacing %0d: %0d of %0d writes ended with ERROR",
                                         low_cycles, phase, gap, spacing, errors, writes));
    end else begin
      pass("short_core_reset");
    end
  endtask

  task automatic test_reset_short();
    int points;
    int errors_before;

    require("short_core_reset");

    // Start the short reset in each cycle in which the crossing's reply to the first reset can
    // still be high, at each of the five phases of a 1 ns edge against a 2.5 ns one
    points = 0;
    /* verilator unroll_disable */
    for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
      /* verilator unroll_disable */
      for (int phase = 0; phase < 5; phase++) begin
        errors_before = error_count;
        /* verilator unroll_disable */
        for (int gap = 4; gap < 12; gap++) begin
          /* verilator unroll_disable */
          for (int spacing = 0; spacing < 4; spacing++) begin
            short_core_reset(phase, gap, low_cycles, spacing);
            points++;
          end
        end
        $display("short core resets of %0d cycles at phase %0d: %0d errors", low_cycles, phase,
                 error_count - errors_before);
      end
    end
    $display("short core resets: %0d points", points);
  endtask

  // Main

  initial begin : main
    string name;
    int unsigned value;

    if ($value$plusargs("test=%s", name)) begin
      test_name = name;
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    trace = $test$plusargs("trace");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 1;
    end
    #0.01;
    $display("BENCH test %s seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, core_period, fab_period);
    require("ring_two_cycles");
    require("clear_before_ready");
    power_on();
    case (test_name)
      "workload": test_workload();
      "streams": test_streams();
      "review": test_review();
      "ahb": test_ahb();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "random": test_random();
      "edges": test_edges();
      "reset_short": test_reset_short();
      default: fail("plusargs", $sformatf("unknown test %s", test_name));
    endcase
    wait_core_cycles(10);
    finish_bench();
  end

endmodule
