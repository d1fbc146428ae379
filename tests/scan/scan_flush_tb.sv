// Scan flush testbench

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MARKER_BITS = 8;
  localparam int TAIL_BITS = 24;

  logic        tester_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int lengths [CHAINS];
  int inverted [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Both clocks come from the one tester clock
  always #5 tester_clk = ~tester_clk;

  biu u_dut (
    .core_clk      (tester_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (tester_clk),
    .ahb_hresetn   (1'b1),
    .pos_valid     (1'b0),
    .pos_index     (8'd0),
    .pos_data      (64'd0),
    .pos_last      (1'b0),
    .pos_ready     (),
    .pair_valid    (1'b0),
    .pair_first    (8'd0),
    .pair_second0  (8'd0),
    .pair_second1  (8'd0),
    .pair_force0   (48'd0),
    .pair_force1   (48'd0),
    .pair_mask     (2'd0),
    .pair_last     (1'b0),
    .pair_ready    (),
    .force_valid   (),
    .force_index   (),
    .force_data    (),
    .force_last    (),
    .force_ready   (1'b0),
    .ring_in       (256'd0),
    .ring_out      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Marker with the chain number, then 0011 repeated past the chain length
  function automatic logic pattern_bit(int chain, int index);
    if (index < 4) begin
      return index != 3;
    end
    if (index < MARKER_BITS) begin
      return chain[7 - index];
    end
    return ((index - MARKER_BITS) % 4) >= 2;
  endfunction

  function automatic int pattern_length(int chain);
    return MARKER_BITS + lengths[chain] + TAIL_BITS;
  endfunction

  initial begin
    string path;
    int file;
    int index;
    int length;
    int invert;
    int cycles;
    int passed;

    // Read the chain summary
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL: no +chains= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, length, invert) != 3 || index != chain) begin
        $display("FAIL: chain %0d missing from %s", chain, path);
        $finish;
      end
      lengths[chain] = length;
      inverted[chain] = invert;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    $fclose(file);

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = cycles > lengths[chain] + pattern_length(chain) ? cycles : lengths[chain] + pattern_length(chain);
    end
    $display("scan flush: shifting %0d cycles at 10 ns with scan_en high", cycles);

    // Shift, sampling each output before the bit that follows
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = cycle - lengths[chain];
        if (offset >= 0 && offset < pattern_length(chain)) begin
          if (scan_out[chain] !== (pattern_bit(chain, offset) ^ inverted[chain][0])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < pattern_length(chain) ? pattern_bit(chain, cycle) : 1'b0;
      end
      if (cycle % 200 == 0) begin
        $display("scan flush: cycle %0d", cycle);
      end
    end

    // Report each chain
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
        $display("chain %2d: length %0d, %0s, flushed", chain, lengths[chain],
          inverted[chain] ? "inverted" : "not inverted");
      end else begin
        $display("chain %2d: length %0d, %0d wrong bits from cycle %0d", chain, lengths[chain],
          errors[chain], first_error[chain]);
      end
    end
    $display("scan_flush: %0d passed, %0d failed", passed, CHAINS - passed);
    $finish;
  end

endmodule
