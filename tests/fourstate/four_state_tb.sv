// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FAB_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 7;
  localparam int CHECK_CYCLES = 1200;
  localparam real DRIVE_DELAY = 0.1;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  // Core ports
  logic         pos_valid = 1'b0;
  logic [7:0]   pos_index = '0;
  logic [63:0]  pos_data = '0;
  logic         pos_last = 1'b0;
  logic         pos_ready;
  logic         pair_valid = 1'b0;
  logic [7:0]   pair_first = '0;
  logic [7:0]   pair_second0 = '0;
  logic [7:0]   pair_second1 = '0;
  logic [47:0]  pair_force0 = '0;
  logic [47:0]  pair_force1 = '0;
  logic [1:0]   pair_mask = '0;
  logic         pair_last = 1'b0;
  logic         pair_ready;
  logic         force_valid;
  logic [7:0]   force_index;
  logic [63:0]  force_data;
  logic         force_last;
  logic         force_ready = 1'b1;
  logic [255:0] ring_in = '0;
  logic [255:0] ring_out;

  // Fabric ports
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hready;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic checking = 1'b0;
  int errors = 0;
  int core_cycles = 0;

  // Return hreadyout as hready, as for a lone slave
  assign ahb_hready = ahb_hreadyout;

  // Clocks, asynchronous to each other
  initial begin
    #0.3;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  biu u_dut (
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
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // Any X or Z makes the reduction unknown
  function automatic logic unknown(input logic [3:0] bits);
    return (^bits) === 1'bx;
  endfunction

  // Check the core control outputs in every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if (unknown({pos_ready, pair_ready, force_valid, force_last})) begin
        errors++;
        if (errors <= 10) begin
          $display("%t: unknown core output pos_ready %b pair_ready %b force_valid %b force_last %b",
            $realtime, pos_ready, pair_ready, force_valid, force_last);
        end
      end
    end
  end

  // Check the fabric control outputs in every fabric cycle
  always @(negedge fab_clk) begin
    if (checking) begin
      if (unknown({2'b00, ahb_hreadyout, ahb_hresp})) begin
        errors++;
        if (errors <= 10) begin
          $display("%t: unknown fabric output ahb_hreadyout %b ahb_hresp %b",
            $realtime, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // One AHB-Lite transfer, given up after 40 fabric cycles. Outputs change
  // only at rising edges, so they are sampled at falling edges.
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;

    @(posedge fab_clk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waited = 0;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && waited < 40) begin
      @(negedge fab_clk);
      waited++;
    end
    @(posedge fab_clk);
    #DRIVE_DELAY;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : '0;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && waited < 40) begin
      @(negedge fab_clk);
      waited++;
    end
    if (waited >= 40) begin
      $display("%t: AHB %s 0x%04h never completed", $realtime, write ? "write" : "read ", address);
    end else begin
      $display("%t: AHB %s 0x%04h %0s, data 0x%08h", $realtime, write ? "write" : "read ", address,
        ahb_hresp === 1'b0 ? "OKAY" : ahb_hresp === 1'b1 ? "ERROR" : "unknown", write ? data : ahb_hrdata);
    end
  endtask

  initial begin
    int records;

    $timeformat(-9, 1, " ns", 10);

    // Hold both resets for their minimum length from power-up
    $display("four state: resets low for %0d core and %0d fabric cycles", CORE_RESET_CYCLES, FAB_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #DRIVE_DELAY;
        ahb_hresetn = 1'b1;
      end
    join
    checking = 1'b1;
    $display("%t: resets released, checking control outputs", $realtime);

    // Read the ID and status, and set an empty walk
    ahb_transfer(1'b0, 16'h0000, '0);
    ahb_transfer(1'b0, 16'h0004, '0);
    while (pos_ready !== 1'b1 && core_cycles < CHECK_CYCLES) @(negedge core_clk);
    ahb_transfer(1'b1, 16'h0008, 32'd0);
    ahb_transfer(1'b0, 16'h0008, '0);

    // Load every position
    $display("%t: loading positions", $realtime);
    for (int index = 0; index < 256 && core_cycles < CHECK_CYCLES; index++) begin
      @(negedge core_clk);
      pos_valid = 1'b1;
      pos_index = index[7:0];
      pos_data = {16'd0, 16'(index * 3), 16'(index * 5), 16'(index * 7)};
      pos_last = index == 255;
      while (pos_ready !== 1'b1 && core_cycles < CHECK_CYCLES) @(negedge core_clk);
    end
    @(negedge core_clk);
    pos_valid = 1'b0;
    pos_last = 1'b0;

    // Send one empty pair beat that ends the pair stream
    $display("%t: ending the pair stream", $realtime);
    pair_valid = 1'b1;
    pair_first = 8'd1;
    pair_second0 = 8'd2;
    pair_second1 = 8'd3;
    pair_mask = 2'b00;
    pair_last = 1'b1;
    while (pair_ready !== 1'b1 && core_cycles < CHECK_CYCLES) @(negedge core_clk);
    @(negedge core_clk);
    pair_valid = 1'b0;
    pair_last = 1'b0;

    // Take the forces until the end of the check
    $display("%t: draining forces", $realtime);
    records = 0;
    while (core_cycles < CHECK_CYCLES) begin
      @(negedge core_clk);
      if (force_valid === 1'b1) begin
        records++;
      end
      if (force_valid === 1'b1 && force_last === 1'b1) begin
        $display("%t: last force record, index %0d", $realtime, force_index);
      end
    end
    $display("%t: %0d force records taken", $realtime, records);
    ahb_transfer(1'b0, 16'h0004, '0);

    $display("four state: %0d core cycles checked, %0d unknown samples", core_cycles, errors);
    $display("four_state: %0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

endmodule
