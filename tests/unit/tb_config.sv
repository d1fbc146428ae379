// Configuration path testbench

module tb_config;
  import biu_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime FAB_HALF = 1.25;
  localparam realtime CORE_HALF = 0.5;

  // Minimum reset lengths, 16 ns in both rows
  localparam int FAB_RESET_CYCLES = 7;
  localparam int CORE_RESET_CYCLES = 16;

  // Wait states of an access to core state: register accesses and table
  // writes take WAITS_MIN or one more, table reads and ERROR responses from
  // the core side up to WAITS_MAX
  localparam int WAITS_MIN = 5;
  localparam int WAITS_MAX = 7;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_WORD_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_BOND = 16'h0100;
  localparam logic [15:0] ADDR_ANGLE = 16'h0200;
  localparam logic [15:0] ADDR_TOPO = 16'h1000;
  localparam logic [15:0] ADDR_EXCL = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4249_5501;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0100;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] wdata;
  } xfer_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
    logic [31:0] waits;
    logic        shape_ok;
    logic        aborted;
  } result_t;

  // Clocks, asynchronous with a phase from the command line
  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  int   core_phase_ps;

  initial begin
    forever begin
      #(FAB_HALF);
      fab_clk = !fab_clk;
    end
  end

  initial begin
    if (!$value$plusargs("core_phase_ps=%d", core_phase_ps)) begin
      core_phase_ps = 137;
    end
    #(core_phase_ps * 1ps);
    forever begin
      #(CORE_HALF);
      core_clk = !core_clk;
    end
  end

  // Fabric side
  logic        ahb_hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        fab_reset;

  logic        fab_req_valid;
  logic        fab_req_write;
  logic        fab_req_illegal;
  logic [11:0] fab_req_addr;
  logic [31:0] fab_req_wdata;
  logic        fab_link_up;
  logic        fab_core_reset;
  logic        fab_rsp_valid;
  logic        fab_rsp_error;
  logic [31:0] fab_rsp_rdata;

  // Core side
  logic        core_reset = 1'b1;
  logic        scan_en = 1'b0;
  logic        core_link_down;
  logic        core_req_valid;
  logic        core_req_write;
  logic        core_req_illegal;
  logic [11:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_rsp_valid;
  logic        core_rsp_error;
  logic [31:0] core_rsp_rdata;

  logic        computing = 1'b0;
  logic        draining = 1'b0;
  logic        loaded = 1'b0;
  logic        clearing = 1'b0;
  logic        flag_overflow;
  logic        flag_zero;
  logic        pulse_overflow = 1'b0;
  logic        pulse_zero = 1'b0;
  logic        collide_clear = 1'b0;

  logic [8:0]                         word_count;
  logic [TYPES-1:0][3*K_DIGITS-1:0]   bond_k;
  logic [TYPES-1:0][3*R0_DIGITS-1:0]  bond_r0;
  logic [TYPES-1:0][3*K_DIGITS-1:0]   angle_kt;

  logic        topo_req;
  logic        topo_we;
  logic [7:0]  topo_addr;
  logic [63:0] topo_wdata;
  logic [63:0] topo_rdata;
  logic        excl_req;
  logic        excl_we;
  logic [7:0]  excl_addr;
  logic [63:0] excl_wdata;
  logic [63:0] excl_rdata;

  assign fab_reset = !ahb_hresetn;

  biu_ahb_slave u_slave (
    .clk           (fab_clk),
    .reset         (fab_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req_valid     (fab_req_valid),
    .req_write     (fab_req_write),
    .req_illegal   (fab_req_illegal),
    .req_addr      (fab_req_addr),
    .req_wdata     (fab_req_wdata),
    .link_up       (fab_link_up),
    .core_in_reset (fab_core_reset),
    .rsp_valid     (fab_rsp_valid),
    .rsp_error     (fab_rsp_error),
    .rsp_rdata     (fab_rsp_rdata)
  );

  biu_config_cdc u_cdc (
    .fab_clk          (fab_clk),
    .fab_reset        (fab_reset),
    .fab_req_valid    (fab_req_valid),
    .fab_req_write    (fab_req_write),
    .fab_req_illegal  (fab_req_illegal),
    .fab_req_addr     (fab_req_addr),
    .fab_req_wdata    (fab_req_wdata),
    .fab_link_up      (fab_link_up),
    .fab_core_reset   (fab_core_reset),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_error    (fab_rsp_error),
    .fab_rsp_rdata    (fab_rsp_rdata),
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .core_link_down   (core_link_down),
    .core_req_valid   (core_req_valid),
    .core_req_write   (core_req_write),
    .core_req_illegal (core_req_illegal),
    .core_req_addr    (core_req_addr),
    .core_req_wdata   (core_req_wdata),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_error   (core_rsp_error),
    .core_rsp_rdata   (core_rsp_rdata)
  );

  biu_config u_config (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .link_down     (core_link_down),
    .req_valid     (core_req_valid),
    .req_write     (core_req_write),
    .req_illegal   (core_req_illegal),
    .req_addr      (core_req_addr),
    .req_wdata     (core_req_wdata),
    .rsp_valid     (core_rsp_valid),
    .rsp_error     (core_rsp_error),
    .rsp_rdata     (core_rsp_rdata),
    .computing     (computing),
    .draining      (draining),
    .loaded        (loaded),
    .clearing      (clearing),
    .flag_overflow (flag_overflow),
    .flag_zero     (flag_zero),
    .word_count    (word_count),
    .bond_k        (bond_k),
    .bond_r0       (bond_r0),
    .angle_kt      (angle_kt),
    .topo_req      (topo_req),
    .topo_we       (topo_we),
    .topo_addr     (topo_addr),
    .topo_wdata    (topo_wdata),
    .topo_rdata    (topo_rdata),
    .excl_req      (excl_req),
    .excl_we       (excl_we),
    .excl_addr     (excl_addr),
    .excl_wdata    (excl_wdata),
    .excl_rdata    (excl_rdata)
  );

  // Check counters
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $realtime, what);
    end
  endfunction

  // Behavioural tables, with garbage on the read port between reads
  logic [63:0] topo_mem [256];
  logic [63:0] excl_mem [256];
  logic [63:0] topo_shadow [256];
  logic [63:0] excl_shadow [256];

  always @(posedge core_clk) begin
    if (topo_req && topo_we) begin
      topo_mem[topo_addr] <= topo_wdata;
    end
    if (topo_req && !topo_we) begin
      topo_rdata <= topo_mem[topo_addr];
    end else begin
      topo_rdata <= {$urandom, $urandom};
    end
    if (excl_req && excl_we) begin
      excl_mem[excl_addr] <= excl_wdata;
    end
    if (excl_req && !excl_we) begin
      excl_rdata <= excl_mem[excl_addr];
    end else begin
      excl_rdata <= {$urandom, $urandom};
    end
  end

  // Make a status flag collide with its own clear when asked
  assign flag_overflow = pulse_overflow || (collide_clear && core_req_valid && core_req_write && (core_req_addr == 12'h001));
  assign flag_zero = pulse_zero;

  // Watch the table ports and the slave outputs under reset
  logic fab_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if ((topo_req || excl_req) && (computing || loaded)) begin
      check(1'b0, "table port used while a step is pending or computes");
    end
  end

  always @(posedge fab_clk) begin
    fab_reset_seen <= fab_reset;
  end

  always @(negedge fab_clk) begin
    if (fab_reset_seen) begin
      check(ahb_hreadyout && !ahb_hresp, "hreadyout high and OKAY during fabric reset");
    end
  end

  // Check that held data is settled whenever the other half samples it
  realtime fab_hold_changed = 0;
  realtime core_hold_changed = 0;
  logic [45:0] fab_hold_last = '0;
  logic [32:0] core_hold_last = '0;
  int          launch_count = 0;
  int          taken_id = 0;
  int          last_taken_id = 0;
  int          answered_id = 0;
  int          current_id = 0;
  int          core_takes = 0;

  always @(posedge fab_clk) begin
    if (fab_rsp_valid) begin
      check(($realtime - core_hold_changed) >= 2 * 2 * FAB_HALF, "response data settled when taken");
      check(answered_id == current_id, "response belongs to the current request");
    end
    if (u_cdc.fab_launch) begin
      launch_count++;
      current_id = launch_count;
    end
  end

  always @(posedge core_clk) begin
    if (u_cdc.core_take) begin
      check(($realtime - fab_hold_changed) >= 2 * 2 * CORE_HALF, "request data settled when taken");
      check(launch_count > last_taken_id, "request taken once");
      taken_id = launch_count;
      last_taken_id = launch_count;
      core_takes++;
    end
    if (u_cdc.core_answer) begin
      answered_id = taken_id;
    end
  end

  always @(u_cdc.fab_hold_write or u_cdc.fab_hold_illegal or u_cdc.fab_hold_addr or u_cdc.fab_hold_wdata) begin
    if ({u_cdc.fab_hold_write, u_cdc.fab_hold_illegal, u_cdc.fab_hold_addr, u_cdc.fab_hold_wdata} != fab_hold_last) begin
      fab_hold_changed = $realtime;
      fab_hold_last = {u_cdc.fab_hold_write, u_cdc.fab_hold_illegal, u_cdc.fab_hold_addr, u_cdc.fab_hold_wdata};
    end
  end

  always @(u_cdc.core_hold_error or u_cdc.core_hold_rdata) begin
    if ({u_cdc.core_hold_error, u_cdc.core_hold_rdata} != core_hold_last) begin
      core_hold_changed = $realtime;
      core_hold_last = {u_cdc.core_hold_error, u_cdc.core_hold_rdata};
    end
  end

  // Drive the bus for an address phase or an idle cycle
  task automatic drive_address(input xfer_t x);
    ahb_hsel = 1'b1;
    ahb_haddr = x.addr;
    ahb_htrans = x.trans;
    ahb_hwrite = x.write;
    ahb_hsize = x.size;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 16'($urandom);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hwdata = $urandom;
  endtask

  // Run transfers back to back, starting at a falling edge of fab_clk
  task automatic ahb_run(input xfer_t xs[$], output result_t rs[$]);
    int          addr_index;
    int          data_index;
    int          next;
    int          error_cycles;
    logic        last_wait_error;
    logic        ready;
    logic        resp;
    logic [31:0] rdata;
    result_t     blank;

    blank = '0;
    blank.shape_ok = 1'b1;
    rs = {};
    foreach (xs[i]) begin
      rs.push_back(blank);
    end
    addr_index = 0;
    data_index = -1;
    next = 1;
    error_cycles = 0;
    last_wait_error = 1'b0;
    drive_address(xs[0]);
    forever begin
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      if (data_index >= 0 && rs[data_index].waits > 200) begin
        check(1'b0, $sformatf("transfer to 0x%04h finishes", xs[data_index].addr));
        rs[data_index].aborted = 1'b1;
        drive_idle();
        return;
      end
      if (data_index >= 0 && !ready) begin
        rs[data_index].waits = rs[data_index].waits + 32'd1;
        if (resp) begin
          error_cycles++;
        end else if (error_cycles > 0) begin
          rs[data_index].shape_ok = 1'b0;
        end
        last_wait_error = resp;
      end
      if (data_index >= 0 && ready) begin
        rs[data_index].rdata = rdata;
        rs[data_index].error = resp;
        if (resp) begin
          rs[data_index].shape_ok = rs[data_index].shape_ok && (error_cycles == 1) && last_wait_error;
        end else begin
          rs[data_index].shape_ok = rs[data_index].shape_ok && (error_cycles == 0);
        end
      end
      @(posedge fab_clk);

      // A fabric reset at this edge ends every transfer not yet complete
      if (!ahb_hresetn) begin
        for (int i = 0; i < xs.size(); i++) begin
          if ((i == data_index && !ready) || (addr_index >= 0 && i >= addr_index)) begin
            rs[i].aborted = 1'b1;
          end
        end
        @(negedge fab_clk);
        drive_idle();
        return;
      end
      if (ready) begin
        data_index = addr_index;
        error_cycles = 0;
        last_wait_error = 1'b0;
        if (next < xs.size()) begin
          addr_index = next;
          next++;
        end else begin
          addr_index = -1;
        end
      end
      @(negedge fab_clk);
      if (addr_index >= 0) begin
        drive_address(xs[addr_index]);
      end else begin
        drive_idle();
      end
      if (data_index >= 0) begin
        ahb_hwdata = xs[data_index].wdata;
      end else begin
        ahb_hwdata = $urandom;
      end
      if (data_index < 0 && addr_index < 0) begin
        return;
      end
    end
  endtask

  function automatic xfer_t make(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    xfer_t x;
    x.write = write;
    x.addr = addr;
    x.size = 3'b010;
    x.trans = 2'b10;
    x.wdata = wdata;
    return x;
  endfunction

  task automatic single(input xfer_t x, output result_t r);
    xfer_t   xs[$];
    result_t rs[$];
    xs.push_back(x);
    @(negedge fab_clk);
    ahb_run(xs, rs);
    r = rs[0];
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic error, input string what);
    result_t r;
    single(make(1'b1, addr, data), r);
    check(!r.aborted && r.error == error && r.shape_ok, $sformatf("%s: write 0x%04h gives %s", what, addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] data, input string what);
    result_t r;
    single(make(1'b0, addr, '0), r);
    check(!r.aborted && !r.error && r.shape_ok && r.rdata == data, $sformatf("%s: read 0x%04h gives 0x%08h, expected 0x%08h", what, addr, r.rdata, data));
  endtask

  task automatic read_error(input logic [15:0] addr, input string what);
    result_t r;
    single(make(1'b0, addr, '0), r);
    check(!r.aborted && r.error && r.shape_ok, $sformatf("%s: read 0x%04h gives ERROR", what, addr));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    result_t r;
    single(make(1'b0, addr, '0), r);
    check(!r.aborted && !r.error, $sformatf("read 0x%04h completes", addr));
    data = r.rdata;
  endtask

  // Table helpers
  function automatic logic [15:0] entry_addr(input logic excl, input int index, input logic high);
    return (excl ? ADDR_EXCL : ADDR_TOPO) + 16'(8 * index) + (high ? 16'd4 : 16'd0);
  endfunction

  task automatic table_write(input logic excl, input int index, input logic [63:0] data, input string what);
    write_expect(entry_addr(excl, index, 1'b0), data[31:0], 1'b0, what);
    write_expect(entry_addr(excl, index, 1'b1), data[63:32], 1'b0, what);
    if (excl) begin
      excl_shadow[index] = data;
    end else begin
      topo_shadow[index] = data;
    end
  endtask

  task automatic table_read_check(input logic excl, input int index, input string what);
    logic [63:0] data;
    data = excl ? excl_shadow[index] : topo_shadow[index];
    read_expect(entry_addr(excl, index, 1'b0), data[31:0], what);
    read_expect(entry_addr(excl, index, 1'b1), data[63:32], what);
  endtask

  // Compare both tables with the shadow copies, allowing one entry to be either of two values
  function automatic int table_mismatches(input logic skip_excl, input int skip_index);
    int count;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      if (!(skip_excl == 1'b0 && skip_index == i) && topo_mem[i] !== topo_shadow[i]) begin
        count++;
      end
      if (!(skip_excl == 1'b1 && skip_index == i) && excl_mem[i] !== excl_shadow[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Booth digits of an unsigned constant, from the digit formula
  function automatic logic [26:0] booth_expected(input logic [15:0] value, input int digits);
    logic [26:0] code;
    logic [19:0] bits;
    int          digit_value;
    code = '0;
    bits = {3'b000, value, 1'b0};
    for (int n = 0; n < digits; n++) begin
      digit_value = -2 * int'(bits[2*n+2]) + int'(bits[2*n+1]) + int'(bits[2*n]);
      case (digit_value)
        1: code[3*n +: 3] = 3'b001;
        2: code[3*n +: 3] = 3'b010;
        -1: code[3*n +: 3] = 3'b101;
        -2: code[3*n +: 3] = 3'b110;
        default: code[3*n +: 3] = 3'b000;
      endcase
    end
    return code;
  endfunction

  function automatic int booth_sum(input logic [26:0] code, input int digits);
    int sum;
    int magnitude;
    sum = 0;
    for (int n = 0; n < digits; n++) begin
      magnitude = 2 * int'(code[3*n+1]) + int'(code[3*n]);
      if (code[3*n+2]) begin
        sum = sum - magnitude * (4 ** n);
      end else begin
        sum = sum + magnitude * (4 ** n);
      end
    end
    return sum;
  endfunction

  // Register shadows
  logic [8:0]  word_count_shadow;
  logic [15:0] k_shadow [16];
  logic [11:0] r0_shadow [16];
  logic [15:0] kt_shadow [16];

  task automatic clear_register_shadows();
    word_count_shadow = '0;
    for (int t = 0; t < 16; t++) begin
      k_shadow[t] = '0;
      r0_shadow[t] = '0;
      kt_shadow[t] = '0;
    end
  endtask

  task automatic check_registers(input string what);
    read_expect(ADDR_WORD_COUNT, 32'(word_count_shadow), what);
    for (int t = 0; t < 16; t++) begin
      read_expect(ADDR_BOND + 16'(4 * t), {4'h0, r0_shadow[t], k_shadow[t]}, what);
      read_expect(ADDR_ANGLE + 16'(4 * t), {16'h0000, kt_shadow[t]}, what);
    end
  endtask

  // Resets
  task automatic pulse_core_reset(input int cycles);
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (cycles) @(negedge core_clk);
    core_reset = 1'b0;
  endtask

  task automatic pulse_fab_reset(input int cycles);
    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    drive_idle();
    repeat (cycles) @(negedge fab_clk);
    ahb_hresetn = 1'b1;
  endtask

  // Wait until the core side answers again after a reset
  task automatic wait_core_ready();
    logic [31:0] status;
    int          tries;
    tries = 0;
    do begin
      read_value(ADDR_STATUS, status);
      tries++;
    end while (status[8] && tries < 100);
    check(!status[8], "core leaves reset");
  endtask

  task automatic pulse_flag(input logic overflow);
    @(negedge core_clk);
    if (overflow) begin
      pulse_overflow = 1'b1;
    end else begin
      pulse_zero = 1'b1;
    end
    @(negedge core_clk);
    pulse_overflow = 1'b0;
    pulse_zero = 1'b0;
  endtask

  task automatic set_phase(input logic busy);
    @(negedge core_clk);
    computing = busy;
  endtask

  // Tests
  task automatic test_start_up();
    $display("config: start-up from a random state with both resets at minimum length");
    ahb_hresetn = 1'b0;
    core_reset = 1'b1;
    drive_idle();
    repeat (CORE_RESET_CYCLES + 2) @(negedge core_clk);
    core_reset = 1'b0;
    repeat (FAB_RESET_CYCLES) @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    clear_register_shadows();
    wait_core_ready();
    read_expect(ADDR_ID, ID_VALUE, "ID");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_registers("registers after reset");
  endtask

  task automatic test_id_and_idle();
    xfer_t   xs[$];
    result_t rs[$];
    $display("config: ID, IDLE and BUSY transfers");
    read_expect(ADDR_ID, ID_VALUE, "ID");
    write_expect(ADDR_ID, 32'h1234_5678, 1'b1, "ID is read-only");
    read_expect(ADDR_ID, ID_VALUE, "ID unchanged");
    xs = {};
    xs.push_back(make(1'b0, ADDR_WORD_COUNT, '0));
    xs[0].trans = 2'b00;
    xs.push_back(make(1'b1, ADDR_WORD_COUNT, 32'd9));
    xs[1].trans = 2'b01;
    xs.push_back(make(1'b0, ADDR_ID, '0));
    @(negedge fab_clk);
    ahb_run(xs, rs);
    check(!rs[0].error && rs[0].waits == 0, "IDLE gets a zero-wait OKAY");
    check(!rs[1].error && rs[1].waits == 0, "BUSY gets a zero-wait OKAY");
    check(!rs[2].error && rs[2].waits == 0 && rs[2].rdata == ID_VALUE, "ID read has no wait state");
    check_registers("IDLE and BUSY change nothing");
  endtask

  task automatic test_registers();
    logic [15:0] values [8];
    $display("config: every register written and read back, Booth round trip");
    foreach (values[i]) begin
      values[i] = 16'($urandom);
    end
    values[0] = 16'h0000;
    values[1] = 16'hFFFF;
    values[2] = 16'h8000;
    values[3] = 16'h5555;
    values[4] = 16'hAAAA;
    values[5] = 16'h7FFF;
    for (int t = 0; t < 16; t++) begin
      k_shadow[t] = (t < 6) ? values[t] : 16'($urandom);
      r0_shadow[t] = (t < 6) ? values[5 - t][11:0] : 12'($urandom);
      kt_shadow[t] = (t < 6) ? values[(t + 3) % 6] : 16'($urandom);
      write_expect(ADDR_BOND + 16'(4 * t), {4'($urandom), r0_shadow[t], k_shadow[t]}, 1'b0, "BOND write");
      write_expect(ADDR_ANGLE + 16'(4 * t), {16'($urandom), kt_shadow[t]}, 1'b0, "ANGLE write");
    end
    for (int t = 0; t < 16; t++) begin
      check(bond_k[t] == booth_expected(k_shadow[t], K_DIGITS), $sformatf("bond_k[%0d] digits of 0x%04h", t, k_shadow[t]));
      check(bond_r0[t] == 21'(booth_expected({4'h0, r0_shadow[t]}, R0_DIGITS)), $sformatf("bond_r0[%0d] digits of 0x%03h", t, r0_shadow[t]));
      check(angle_kt[t] == booth_expected(kt_shadow[t], K_DIGITS), $sformatf("angle_kt[%0d] digits of 0x%04h", t, kt_shadow[t]));
      check(booth_sum(bond_k[t], K_DIGITS) == int'(k_shadow[t]), "bond_k digits sum to k");
      check(booth_sum(27'(bond_r0[t]), R0_DIGITS) == int'(r0_shadow[t]), "bond_r0 digits sum to r0");
      check(booth_sum(angle_kt[t], K_DIGITS) == int'(kt_shadow[t]), "angle_kt digits sum to kt");
    end
    foreach (values[i]) begin
      write_expect(ADDR_WORD_COUNT, 32'(i * 36), 1'b0, "WORD_COUNT write");
      word_count_shadow = 9'(i * 36);
      read_expect(ADDR_WORD_COUNT, 32'(i * 36), "WORD_COUNT read");
    end
    write_expect(ADDR_WORD_COUNT, 32'd256, 1'b0, "WORD_COUNT 256");
    word_count_shadow = 9'd256;
    check(word_count == 9'd256, "word_count port shows 256");
    check_registers("registers read back");
  endtask

  task automatic test_word_count_limit();
    $display("config: WORD_COUNT above 256");
    write_expect(ADDR_WORD_COUNT, 32'd100, 1'b0, "WORD_COUNT 100");
    word_count_shadow = 9'd100;
    write_expect(ADDR_WORD_COUNT, 32'd257, 1'b1, "WORD_COUNT 257");
    write_expect(ADDR_WORD_COUNT, 32'd511, 1'b1, "WORD_COUNT 511");
    write_expect(ADDR_WORD_COUNT, 32'h0000_1000, 1'b1, "WORD_COUNT 0x1000");
    write_expect(ADDR_WORD_COUNT, 32'hFFFF_FFFF, 1'b1, "WORD_COUNT all ones");
    read_expect(ADDR_WORD_COUNT, 32'd100, "WORD_COUNT unchanged");
  endtask

  task automatic test_status();
    logic [31:0] status;
    $display("config: STATUS flags, phase bits and write-one-to-clear");
    read_expect(ADDR_STATUS, 32'h0, "STATUS clear");
    pulse_flag(1'b1);
    read_expect(ADDR_STATUS, 32'h1, "OVERFLOW set");
    pulse_flag(1'b0);
    read_expect(ADDR_STATUS, 32'h3, "ZERO_VECTOR set");
    write_expect(ADDR_STATUS, 32'h1, 1'b0, "clear OVERFLOW");
    read_expect(ADDR_STATUS, 32'h2, "OVERFLOW cleared alone");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFC, 1'b0, "write zeros to the flags");
    read_expect(ADDR_STATUS, 32'h2, "writing zero keeps a flag");
    write_expect(ADDR_STATUS, 32'h2, 1'b0, "clear ZERO_VECTOR");
    read_expect(ADDR_STATUS, 32'h0, "ZERO_VECTOR cleared");
    for (int phase = 1; phase < 16; phase++) begin
      @(negedge core_clk);
      computing = phase[0];
      draining = phase[1];
      loaded = phase[2];
      clearing = phase[3];
      read_expect(ADDR_STATUS, 32'(phase << 4), "phase bits");
    end
    @(negedge core_clk);
    computing = 1'b0;
    draining = 1'b0;
    loaded = 1'b0;
    clearing = 1'b0;

    // Set OVERFLOW in the very cycle of its clear
    pulse_flag(1'b1);
    collide_clear = 1'b1;
    write_expect(ADDR_STATUS, 32'h1, 1'b0, "clear OVERFLOW while it is set again");
    collide_clear = 1'b0;
    read_expect(ADDR_STATUS, 32'h1, "a set in the cycle of the clear wins");
    write_expect(ADDR_STATUS, 32'h1, 1'b0, "clear OVERFLOW");
    read_value(ADDR_STATUS, status);
    check(status == 32'h0, "OVERFLOW clears without a collision");
  endtask

  task automatic test_tables();
    $display("config: every table entry written and read back");
    for (int i = 0; i < 256; i++) begin
      table_write(1'b0, i, {$urandom, $urandom}, "TOPO write");
      table_write(1'b1, i, {$urandom, $urandom}, "EXCL write");
    end
    for (int i = 0; i < 256; i++) begin
      table_read_check(1'b0, i, "TOPO read");
      table_read_check(1'b1, i, "EXCL read");
    end
    check(table_mismatches(1'b0, -1) == 0, "tables hold what was written");
  endtask

  task automatic test_errors();
    xfer_t   x;
    result_t r;
    logic [15:0] unmapped [10];
    $display("config: size, alignment and unmapped ERROR");
    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h0140, 16'h0240, 16'h0300, 16'h1800, 16'h2800, 16'h4000, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped");
      write_expect(unmapped[i], 32'h5A5A_5A5A, 1'b1, "unmapped");
    end
    single(make(1'b0, 16'h0300, '0), r);
    check(r.error && r.waits == 1, "ERROR decided by the slave has one wait state");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        x = make(1'b0, ADDR_WORD_COUNT, '0);
        x.size = 3'(size);
        single(x, r);
        check(r.error && r.shape_ok, $sformatf("size %0d read gives ERROR", size));
        x = make(1'b1, ADDR_BOND + 16'h4, 32'hFFFF_FFFF);
        x.size = 3'(size);
        single(x, r);
        check(r.error && r.shape_ok, $sformatf("size %0d write gives ERROR", size));
        x = make(1'b1, entry_addr(1'b0, 3, 1'b0), 32'hFFFF_FFFF);
        x.size = 3'(size);
        single(x, r);
        check(r.error && r.shape_ok, $sformatf("size %0d table write gives ERROR", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      read_error(ADDR_STATUS + 16'(offset), "unaligned");
      write_expect(ADDR_ANGLE + 16'(offset), 32'hFFFF_FFFF, 1'b1, "unaligned");
      write_expect(entry_addr(1'b1, 5, 1'b1) + 16'(offset), 32'hFFFF_FFFF, 1'b1, "unaligned table");
      read_error(entry_addr(1'b1, 5, 1'b0) + 16'(offset), "unaligned table");
    end
    check_registers("errors change no register");
    check(table_mismatches(1'b0, -1) == 0, "errors change no table entry");
  endtask

  task automatic test_computing();
    $display("config: ERROR while a step is pending or computes");
    set_phase(1'b1);
    read_expect(ADDR_STATUS, 32'h10, "STATUS served while computing");
    write_expect(ADDR_STATUS, 32'h3, 1'b0, "STATUS write served while computing");
    read_expect(ADDR_ID, ID_VALUE, "ID served while computing");
    read_error(ADDR_WORD_COUNT, "WORD_COUNT read while computing");
    write_expect(ADDR_WORD_COUNT, 32'd5, 1'b1, "WORD_COUNT write while computing");
    read_error(ADDR_BOND + 16'h8, "BOND read while computing");
    write_expect(ADDR_BOND + 16'h8, 32'd5, 1'b1, "BOND write while computing");
    read_error(ADDR_ANGLE + 16'h3C, "ANGLE read while computing");
    write_expect(ADDR_ANGLE + 16'h3C, 32'd5, 1'b1, "ANGLE write while computing");
    read_error(entry_addr(1'b0, 7, 1'b0), "TOPO read while computing");
    read_error(entry_addr(1'b1, 7, 1'b1), "EXCL read while computing");
    write_expect(entry_addr(1'b0, 7, 1'b0), 32'd5, 1'b1, "TOPO low write while computing");
    write_expect(entry_addr(1'b1, 7, 1'b1), 32'd5, 1'b1, "EXCL high write while computing");
    set_phase(1'b0);

    // A step that is loaded and waits for compute counts as well
    @(negedge core_clk);
    loaded = 1'b1;
    read_expect(ADDR_STATUS, 32'h40, "STATUS served while a step is pending");
    write_expect(ADDR_WORD_COUNT, 32'd6, 1'b1, "WORD_COUNT write while a step is pending");
    read_error(ADDR_ANGLE, "ANGLE read while a step is pending");
    write_expect(entry_addr(1'b1, 9, 1'b0), 32'd6, 1'b1, "EXCL write while a step is pending");
    @(negedge core_clk);
    loaded = 1'b0;
    check_registers("nothing changed while computing");
    check(table_mismatches(1'b0, -1) == 0, "no table entry changed while computing");
  endtask

  task automatic test_staging();
    logic [63:0] data;
    $display("config: 64-bit staging rules");
    data = {$urandom, $urandom};
    table_write(1'b0, 20, data, "plain commit");
    table_read_check(1'b0, 20, "plain commit");

    write_expect(entry_addr(1'b0, 21, 1'b1), 32'h1111_1111, 1'b1, "high half without a low half");

    write_expect(entry_addr(1'b0, 22, 1'b0), 32'h2222_2222, 1'b0, "low half of entry 22");
    write_expect(entry_addr(1'b0, 23, 1'b1), 32'h3333_3333, 1'b1, "high half of another entry");
    write_expect(entry_addr(1'b0, 22, 1'b1), 32'h4444_4444, 1'b1, "high half after a refused high half");

    write_expect(entry_addr(1'b0, 24, 1'b0), 32'h5555_5555, 1'b0, "low half in TOPO");
    write_expect(entry_addr(1'b1, 24, 1'b1), 32'h6666_6666, 1'b1, "high half in EXCL");

    write_expect(entry_addr(1'b1, 25, 1'b0), 32'h7777_7777, 1'b0, "low half of EXCL 25");
    table_read_check(1'b0, 200, "read between halves");
    read_expect(ADDR_WORD_COUNT, 32'(word_count_shadow), "register read between halves");
    write_expect(entry_addr(1'b1, 25, 1'b1), 32'h8888_8888, 1'b0, "high half after reads");
    excl_shadow[25] = 64'h8888_8888_7777_7777;

    write_expect(entry_addr(1'b0, 26, 1'b0), 32'h9999_9999, 1'b0, "low half then a low half of another entry");
    write_expect(entry_addr(1'b0, 27, 1'b0), 32'hAAAA_AAAA, 1'b0, "second low half");
    write_expect(entry_addr(1'b0, 27, 1'b1), 32'hBBBB_BBBB, 1'b0, "high half of the second entry");
    topo_shadow[27] = 64'hBBBB_BBBB_AAAA_AAAA;

    // A low half refused during compute, then the high half of the same entry
    set_phase(1'b1);
    write_expect(entry_addr(1'b0, 28, 1'b0), 32'hCCCC_CCCC, 1'b1, "low half while computing");
    set_phase(1'b0);
    write_expect(entry_addr(1'b0, 28, 1'b1), 32'hDDDD_DDDD, 1'b1, "high half after a refused low half");

    // A staged low half, then a table write refused during compute
    write_expect(entry_addr(1'b0, 29, 1'b0), 32'hEEEE_EEEE, 1'b0, "low half of entry 29");
    set_phase(1'b1);
    write_expect(entry_addr(1'b1, 100, 1'b0), 32'h0, 1'b1, "table write while computing");
    set_phase(1'b0);
    write_expect(entry_addr(1'b0, 29, 1'b1), 32'hFFFF_FFFF, 1'b1, "high half after a refused table write");

    // A staged low half, then a table write of the wrong size
    write_expect(entry_addr(1'b0, 30, 1'b0), 32'h1212_1212, 1'b0, "low half of entry 30");
    begin
      xfer_t   x;
      result_t r;
      x = make(1'b1, entry_addr(1'b0, 30, 1'b1), 32'h3434_3434);
      x.size = 3'b000;
      single(x, r);
      check(r.error && r.shape_ok, "byte write to a table gives ERROR");
    end
    write_expect(entry_addr(1'b0, 30, 1'b1), 32'h3434_3434, 1'b1, "high half after a bad-size table write");

    // A core reset between the halves
    write_expect(entry_addr(1'b0, 31, 1'b0), 32'h5656_5656, 1'b0, "low half before a core reset");
    pulse_core_reset(CORE_RESET_CYCLES);
    clear_register_shadows();
    wait_core_ready();
    write_expect(entry_addr(1'b0, 31, 1'b1), 32'h7878_7878, 1'b1, "high half after a core reset");

    // A fabric reset between the halves
    write_expect(entry_addr(1'b1, 32, 1'b0), 32'h9A9A_9A9A, 1'b0, "low half before a fabric reset");
    pulse_fab_reset(FAB_RESET_CYCLES);
    write_expect(entry_addr(1'b1, 32, 1'b1), 32'hBCBC_BCBC, 1'b1, "high half after a fabric reset");

    check(table_mismatches(1'b0, -1) == 0, "refused halves change no table entry");
    table_read_check(1'b0, 27, "committed entry");
    table_read_check(1'b1, 25, "committed entry");
  endtask

  task automatic test_first_cycle_after_reset();
    xfer_t   xs[$];
    result_t rs[$];
    $display("config: accesses in the first cycle after ahb_hresetn rises");
    write_expect(ADDR_WORD_COUNT, 32'd17, 1'b0, "WORD_COUNT before reset");
    word_count_shadow = 9'd17;

    // Release the reset and present the address phase in the same cycle
    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    drive_idle();
    repeat (FAB_RESET_CYCLES) @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    xs = {};
    xs.push_back(make(1'b1, ADDR_WORD_COUNT, 32'd201));
    xs.push_back(make(1'b0, ADDR_WORD_COUNT, '0));
    ahb_run(xs, rs);
    check(!rs[0].error && !rs[0].aborted, "write in the first cycle after reset completes");
    $display("config: first write after a fabric reset took %0d wait states", rs[0].waits);
    check(rs[0].waits <= WAITS_MAX, "first write after reset has no extra wait state");
    check(!rs[1].error && rs[1].rdata == 32'd201, "the write reads back");
    word_count_shadow = 9'd201;

    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    drive_idle();
    repeat (FAB_RESET_CYCLES) @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    xs = {};
    xs.push_back(make(1'b1, entry_addr(1'b0, 40, 1'b0), 32'hCAFE_0040));
    xs.push_back(make(1'b1, entry_addr(1'b0, 40, 1'b1), 32'hBEEF_0040));
    ahb_run(xs, rs);
    check(!rs[0].error && !rs[1].error, "table write in the first cycles after reset");
    topo_shadow[40] = 64'hBEEF_0040_CAFE_0040;
    table_read_check(1'b0, 40, "table write after reset reads back");

    // Same for a one-cycle reset
    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    drive_idle();
    @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    xs = {};
    xs.push_back(make(1'b1, ADDR_ANGLE + 16'h10, 32'h0000_1357));
    xs.push_back(make(1'b0, ADDR_ANGLE + 16'h10, '0));
    ahb_run(xs, rs);
    kt_shadow[4] = 16'h1357;
    check(!rs[0].error && !rs[1].error && rs[1].rdata == 32'h1357, "write after a one-cycle reset reads back");
    $display("config: first write after a one-cycle fabric reset took %0d wait states", rs[0].waits);
    check(rs[0].waits <= WAITS_MAX + 5, "first write after a one-cycle reset has at most five extra wait states");
    check_registers("fabric reset keeps the core registers");
  endtask

  task automatic test_core_reset_service();
    result_t r;
    xfer_t   x;
    $display("config: fabric side during a core reset");
    @(negedge core_clk);
    core_reset = 1'b1;
    repeat (12) @(negedge fab_clk);
    x = make(1'b0, ADDR_STATUS, '0);
    single(x, r);
    check(!r.error && r.waits == 0 && r.rdata == STATUS_IN_RESET, "STATUS read during core reset reads 0x100 at once");
    read_expect(ADDR_ID, ID_VALUE, "ID during core reset");
    read_error(ADDR_WORD_COUNT, "WORD_COUNT read during core reset");
    write_expect(ADDR_STATUS, 32'h3, 1'b1, "STATUS write during core reset");
    single(make(1'b1, ADDR_BOND, 32'h3), r);
    check(r.error && r.shape_ok && r.waits == 1, "BOND write during core reset ends with ERROR after one wait state");
    read_error(entry_addr(1'b1, 3, 1'b0), "EXCL read during core reset");
    write_expect(entry_addr(1'b1, 3, 1'b0), 32'h3, 1'b1, "EXCL write during core reset");
    @(negedge core_clk);
    core_reset = 1'b0;
    clear_register_shadows();
    wait_core_ready();
    check_registers("registers reset by the core reset");
    check(table_mismatches(1'b0, -1) == 0, "core reset keeps the tables");
  endtask

  // Start a core reset once the request has crossed to the fabric half's toggle
  task automatic test_in_flight_core_reset();
    result_t r;
    $display("config: accesses in flight when a core reset starts");
    fork
      single(make(1'b0, ADDR_STATUS, '0), r);
      begin
        @(posedge fab_clk iff u_cdc.fab_launch);
        @(negedge core_clk);
        core_reset = 1'b1;
      end
    join
    check(!r.error && r.rdata == STATUS_IN_RESET, "STATUS read in flight at core reset reads 0x100");
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_reset = 1'b0;
    clear_register_shadows();
    wait_core_ready();

    write_expect(ADDR_WORD_COUNT, 32'd77, 1'b0, "WORD_COUNT before");
    fork
      single(make(1'b1, ADDR_WORD_COUNT, 32'd78), r);
      begin
        @(posedge fab_clk iff u_cdc.fab_launch);
        @(negedge core_clk);
        core_reset = 1'b1;
      end
    join
    check(r.error && r.shape_ok, "write in flight at core reset gives ERROR");
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_reset = 1'b0;
    wait_core_ready();
    read_expect(ADDR_WORD_COUNT, 32'd0, "WORD_COUNT reset");

    write_expect(entry_addr(1'b0, 50, 1'b0), 32'h0101_0101, 1'b0, "low half");
    fork
      single(make(1'b1, entry_addr(1'b0, 50, 1'b1), 32'h0202_0202), r);
      begin
        @(posedge fab_clk iff u_cdc.fab_launch);
        @(negedge core_clk);
        core_reset = 1'b1;
      end
    join
    check(r.error && r.shape_ok, "commit in flight at core reset gives ERROR");
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_reset = 1'b0;
    wait_core_ready();
    check(table_mismatches(1'b0, -1) == 0, "commit withdrawn by the core reset writes nothing");
  endtask

  // Sweep a reset start over every core cycle of a commit
  task automatic test_reset_sweep(input logic core_side, input logic fab_side);
    result_t     r;
    logic [63:0] old_value;
    logic [63:0] new_value;
    int          index;
    int          zero_status;
    string       name;
    name = core_side && fab_side ? "both resets" : (core_side ? "core reset" : "fabric reset");
    $display("config: %s at minimum length at each core cycle of a transfer", name);
    zero_status = 0;
    for (int offset = 0; offset < 24; offset++) begin
      index = 60 + offset;
      old_value = topo_shadow[index];
      new_value = {$urandom, $urandom};
      write_expect(ADDR_WORD_COUNT, 32'(offset + 1), 1'b0, "WORD_COUNT before the reset");
      word_count_shadow = 9'(offset + 1);
      write_expect(entry_addr(1'b0, index, 1'b0), new_value[31:0], 1'b0, "low half before the reset");
      fork
        single(make(1'b1, entry_addr(1'b0, index, 1'b1), new_value[63:32]), r);
        begin
          @(posedge fab_clk iff (ahb_hsel && ahb_htrans[1] && ahb_hreadyout));
          repeat (offset) @(negedge core_clk);
          fork
            if (core_side) begin
              pulse_core_reset(CORE_RESET_CYCLES);
            end
            if (fab_side) begin
              pulse_fab_reset(FAB_RESET_CYCLES);
            end
          join
        end
      join

      // The entry is old or new, and every other entry is untouched
      check(topo_mem[index] === old_value || topo_mem[index] === new_value, $sformatf("%s offset %0d: entry is old or new", name, offset));
      if (!r.aborted && !r.error) begin
        check(topo_mem[index] === new_value, $sformatf("%s offset %0d: OKAY means written", name, offset));
      end
      topo_shadow[index] = topo_mem[index];
      check(table_mismatches(1'b0, -1) == 0, $sformatf("%s offset %0d: no other entry changed", name, offset));
      if (core_side) begin
        clear_register_shadows();
      end
      wait_core_ready();
      write_expect(entry_addr(1'b0, index, 1'b1), new_value[63:32], 1'b1, $sformatf("%s offset %0d: staging emptied", name, offset));
      read_expect(ADDR_WORD_COUNT, 32'(word_count_shadow), $sformatf("%s offset %0d: WORD_COUNT", name, offset));
      table_read_check(1'b0, index, $sformatf("%s offset %0d: entry reads back", name, offset));
    end

    // A STATUS read hit by a core reset at each offset
    if (core_side && !fab_side) begin
      for (int offset = 0; offset < 24; offset++) begin
        fork
          single(make(1'b0, ADDR_STATUS, '0), r);
          begin
            @(posedge fab_clk iff (ahb_hsel && ahb_htrans[1] && ahb_hreadyout));
            repeat (offset) @(negedge core_clk);
            pulse_core_reset(CORE_RESET_CYCLES);
          end
        join
        check(!r.error && (r.rdata == STATUS_IN_RESET || r.rdata == 32'h0), $sformatf("STATUS read with core reset at offset %0d", offset));
        if (r.rdata == STATUS_IN_RESET) begin
          zero_status++;
        end
        wait_core_ready();
      end
      check(zero_status > 0, "some STATUS reads were answered by the fabric side");
    end
  endtask

  // Short resets in quick succession, with traffic, also while a previous notice winds down
  logic storm_running = 1'b0;

  task automatic storm_traffic();
    result_t r;
    int      round;
    round = 0;
    while (storm_running) begin
      if (!ahb_hresetn) begin
        @(negedge fab_clk);
      end else begin
        case (round % 4)
          0: single(make(1'b0, ADDR_STATUS, '0), r);
          1: single(make(1'b1, entry_addr(1'b0, 250, 1'b0), $urandom), r);
          2: single(make(1'b1, entry_addr(1'b0, 250, 1'b1), $urandom), r);
          default: single(make(1'b0, entry_addr(1'b0, 250, 1'b1), '0), r);
        endcase
        if (!r.aborted && (round % 4 == 0)) begin
          check(!r.error && (r.rdata == STATUS_IN_RESET || r.rdata == 32'h0), "STATUS read during the storm");
        end
        round++;
      end
    end
  endtask

  task automatic test_reset_storm();
    $display("config: short resets in quick succession with traffic");
    storm_running = 1'b1;
    fork
      storm_traffic();
      begin
        for (int round = 0; round < 60; round++) begin
          fork
            begin
              repeat ($urandom_range(0, 12)) @(negedge core_clk);
              if ($urandom_range(0, 1) == 1) begin
                pulse_core_reset($urandom_range(1, 3));
              end
            end
            begin
              repeat ($urandom_range(0, 5)) @(negedge fab_clk);
              if ($urandom_range(0, 1) == 1) begin
                pulse_fab_reset($urandom_range(1, 2));
              end
            end
          join
        end
        storm_running = 1'b0;
      end
    join
    clear_register_shadows();
    wait_core_ready();
    topo_shadow[250] = topo_mem[250];
    write_expect(ADDR_WORD_COUNT, 32'd99, 1'b0, "write after the storm");
    word_count_shadow = 9'd99;
    table_write(1'b1, 90, {$urandom, $urandom}, "table write after the storm");
    table_read_check(1'b1, 90, "table read after the storm");
    check_registers("registers after the storm");
    check(table_mismatches(1'b0, -1) == 0, "tables after the storm");
  endtask

  // A second fabric reset soon after the first, then an access in the first cycle
  task automatic test_double_fab_reset();
    xfer_t   xs[$];
    result_t rs[$];
    $display("config: a fabric reset while the previous one winds down");
    for (int gap = 0; gap < 10; gap++) begin
      @(negedge fab_clk);
      ahb_hresetn = 1'b0;
      drive_idle();
      repeat (FAB_RESET_CYCLES) @(negedge fab_clk);
      ahb_hresetn = 1'b1;
      repeat (gap) @(negedge fab_clk);
      ahb_hresetn = 1'b0;
      @(negedge fab_clk);
      ahb_hresetn = 1'b1;
      xs = {};
      xs.push_back(make(1'b1, ADDR_WORD_COUNT, 32'(gap + 30)));
      xs.push_back(make(1'b0, ADDR_WORD_COUNT, '0));
      ahb_run(xs, rs);
      check(!rs[0].error && !rs[1].error && rs[1].rdata == 32'(gap + 30), $sformatf("write after a second fabric reset %0d cycles later", gap));
      word_count_shadow = 9'(gap + 30);
    end
  endtask

  // A second core reset soon after the first, with a read waiting
  task automatic test_double_core_reset();
    result_t r;
    $display("config: a core reset while the previous one winds down");
    for (int gap = 0; gap < 16; gap++) begin
      fork
        single(make(1'b0, ADDR_WORD_COUNT, '0), r);
        begin
          pulse_core_reset(CORE_RESET_CYCLES);
          repeat (gap) @(negedge core_clk);
          pulse_core_reset(1);
        end
      join
      check(!r.aborted, "read around two core resets ends");
      clear_register_shadows();
      wait_core_ready();
      write_expect(ADDR_WORD_COUNT, 32'(gap + 50), 1'b0, "write after two core resets");
      read_expect(ADDR_WORD_COUNT, 32'(gap + 50), "read after two core resets");
      word_count_shadow = 9'(gap + 50);
    end
  endtask

  task automatic test_wait_states();
    result_t r;
    int      minimum [4];
    int      maximum [4];
    $display("config: wait states");
    foreach (minimum[i]) begin
      minimum[i] = 99;
      maximum[i] = 0;
    end
    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(0, 3)) @(negedge core_clk);
      single(make(1'b0, ADDR_WORD_COUNT, '0), r);
      minimum[0] = (r.waits < minimum[0]) ? r.waits : minimum[0];
      maximum[0] = (r.waits > maximum[0]) ? r.waits : maximum[0];
      single(make(1'b1, ADDR_WORD_COUNT, 32'(word_count_shadow)), r);
      minimum[1] = (r.waits < minimum[1]) ? r.waits : minimum[1];
      maximum[1] = (r.waits > maximum[1]) ? r.waits : maximum[1];
      single(make(1'b0, entry_addr(1'b1, round, 1'b1), '0), r);
      minimum[2] = (r.waits < minimum[2]) ? r.waits : minimum[2];
      maximum[2] = (r.waits > maximum[2]) ? r.waits : maximum[2];
      single(make(1'b1, entry_addr(1'b1, round, 1'b0), excl_shadow[round][31:0]), r);
      minimum[3] = (r.waits < minimum[3]) ? r.waits : minimum[3];
      maximum[3] = (r.waits > maximum[3]) ? r.waits : maximum[3];
      single(make(1'b1, entry_addr(1'b1, round, 1'b1), excl_shadow[round][63:32]), r);
      single(make(1'b1, ADDR_WORD_COUNT, 32'd300), r);
      check(r.error && r.waits >= WAITS_MIN + 1 && r.waits <= WAITS_MAX, $sformatf("ERROR from the core side after %0d wait states", r.waits));
    end
    $display("config: wait states register read %0d to %0d, register write %0d to %0d, table read %0d to %0d, table write %0d to %0d",
             minimum[0], maximum[0], minimum[1], maximum[1], minimum[2], maximum[2], minimum[3], maximum[3]);
    check(minimum[0] >= WAITS_MIN && maximum[0] <= WAITS_MIN + 1, "register read wait states");
    check(minimum[1] >= WAITS_MIN && maximum[1] <= WAITS_MIN + 1, "register write wait states");
    check(minimum[2] >= WAITS_MIN && maximum[2] <= WAITS_MAX, "table read wait states");
    check(minimum[3] >= WAITS_MIN && maximum[3] <= WAITS_MIN + 1, "table write wait states");
  endtask

  task automatic test_back_to_back();
    xfer_t   xs[$];
    result_t rs[$];
    $display("config: pipelined transfers");
    xs = {};
    xs.push_back(make(1'b1, ADDR_BOND + 16'h3C, 32'h0ABC_1234));
    xs.push_back(make(1'b0, ADDR_BOND + 16'h3C, '0));
    xs.push_back(make(1'b0, ADDR_ID, '0));
    xs.push_back(make(1'b1, 16'h0FF0, 32'h0));
    xs.push_back(make(1'b0, ADDR_STATUS, '0));
    xs.push_back(make(1'b1, entry_addr(1'b0, 9, 1'b0), 32'h1357_9BDF));
    xs.push_back(make(1'b1, entry_addr(1'b0, 9, 1'b1), 32'h2468_ACE0));
    xs.push_back(make(1'b0, entry_addr(1'b0, 9, 1'b1), '0));
    @(negedge fab_clk);
    ahb_run(xs, rs);
    check(!rs[0].error, "pipelined BOND write");
    check(!rs[1].error && rs[1].rdata == 32'h0ABC_1234, "pipelined BOND read");
    check(!rs[2].error && rs[2].rdata == ID_VALUE && rs[2].waits == 0, "pipelined ID read");
    check(rs[3].error && rs[3].shape_ok, "pipelined unmapped write");
    check(!rs[4].error && rs[4].rdata == 32'h0, "pipelined STATUS read");
    check(!rs[5].error && !rs[6].error, "pipelined table write");
    check(!rs[7].error && rs[7].rdata == 32'h2468_ACE0, "pipelined table read");
    k_shadow[15] = 16'h1234;
    r0_shadow[15] = 12'hABC;
    topo_shadow[9] = 64'h2468_ACE0_1357_9BDF;
  endtask

  initial begin
    test_start_up();
    test_id_and_idle();
    test_registers();
    test_word_count_limit();
    test_status();
    test_tables();
    test_errors();
    test_computing();
    test_staging();
    test_first_cycle_after_reset();
    test_core_reset_service();
    test_in_flight_core_reset();
    test_back_to_back();
    test_wait_states();
    test_reset_sweep(1'b0, 1'b1);
    test_reset_sweep(1'b1, 1'b0);
    test_reset_sweep(1'b1, 1'b1);
    test_double_fab_reset();
    test_double_core_reset();
    test_reset_storm();
    check(core_takes > 0, "requests crossed");
    check_registers("final registers");
    check(table_mismatches(1'b0, -1) == 0, "final tables");
    $display("config: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("config: PASS");
    end else begin
      $display("config: FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("config: time-out");
    $display("config: FAIL");
    $finish;
  end

endmodule
