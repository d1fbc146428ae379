// Accumulator bank

module biu_acc_bank
  import biu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [5:0]             in_entry,
  input  logic [3*FORCE_W-1:0]   in_value,

  input  logic                   drain_req,
  input  logic [5:0]             drain_entry,
  output logic [3*FORCE_W-1:0]   drain_data,

  output logic                   rf_ren,
  output logic [5:0]             rf_raddr,
  input  logic [63:0]            rf_rdata,
  output logic                   rf_wen,
  output logic [5:0]             rf_waddr,
  output logic [63:0]            rf_wdata,

  output logic                   clear_done,
  output logic                   busy
);

  localparam int VALUE_W = 3 * FORCE_W;

  typedef logic [VALUE_W-1:0] value_t;

  function automatic value_t add_value(value_t a, value_t b);
    value_t sum;
    for (int c = 0; c < 3; c++) begin
      sum[c*FORCE_W +: FORCE_W] = a[c*FORCE_W +: FORCE_W] + b[c*FORCE_W +: FORCE_W];
    end
    return sum;
  endfunction

  // Read stage
  logic       read_valid;
  logic       read_drain;
  logic [5:0] read_entry;
  value_t     read_value;
  logic       read_clk;

  // Wait stage while the macro reads
  logic       wait_valid;
  logic       wait_drain;
  logic [5:0] wait_entry;
  value_t     wait_value;
  logic       wait_clk;

  // Add stage
  logic       add_valid;
  logic       add_keep;
  logic [5:0] add_entry;
  value_t     add_value_q;
  value_t     add_base;
  logic       add_forward;
  logic       add_clk;
  logic       hit_add;
  logic       hit_write;
  logic       hit_written;
  value_t     base;
  value_t     current;

  // Write stage and the written update behind it
  logic       write_valid;
  logic [5:0] write_entry;
  value_t     write_value;
  logic       write_clk;
  logic       written_valid;
  logic [5:0] written_entry;
  value_t     written_value;
  logic       written_clk;

  // Clear after reset
  logic       clearing;
  logic [5:0] clear_entry;

  logic       drain_clk;

  // Register the update or drain request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_drain <= 1'b0;
    end else begin
      read_valid <= in_valid || drain_req;
      read_drain <= drain_req && !in_valid;
    end
  end

  biu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (in_valid || drain_req || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= in_valid ? in_entry : drain_entry;
    read_value <= in_value;
  end

  assign rf_ren = read_valid;
  assign rf_raddr = read_entry;

  // Hold the update while the macro reads
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= 1'b0;
      wait_drain <= 1'b0;
    end else begin
      wait_valid <= read_valid;
      wait_drain <= read_drain;
    end
  end

  biu_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (read_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_entry <= read_entry;
    wait_value <= read_value;
  end

  // Forward the newest in-flight write of the same entry. The macro read
  // misses the three writes that follow it. The two older ones are already
  // in flops and are merged with the read data here, so the add loop only
  // chooses between its own last result and this base.
  assign hit_add = add_valid && (add_entry == wait_entry);
  assign hit_write = write_valid && (write_entry == wait_entry);
  assign hit_written = written_valid && (written_entry == wait_entry);

  always_comb begin
    if (hit_write) begin
      base = write_value;
    end else if (hit_written) begin
      base = written_value;
    end else begin
      base = rf_rdata[VALUE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
      add_keep <= 1'b0;
    end else begin
      add_valid <= wait_valid;
      add_keep <= wait_valid && !wait_drain;
    end
  end

  biu_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (wait_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    add_entry <= wait_entry;
    add_value_q <= wait_value;
    add_base <= base;
    add_forward <= hit_add;
  end

  // Add, the one-cycle loop through the write stage; a drain writes zero
  assign current = add_forward ? write_value : add_base;

  // Write the sum, a drained zero or a cleared zero
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid || clearing;
    end
  end

  biu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (add_valid || clearing || reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= clearing ? clear_entry : add_entry;
    write_value <= add_value(current, add_value_q) & {VALUE_W{add_keep}};
  end

  assign rf_wen = write_valid;
  assign rf_waddr = write_entry;
  assign rf_wdata = {1'b0, write_value};

  // Keep the last write for forwarding
  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_valid;
    end
  end

  biu_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_entry <= write_entry;
    written_value <= write_value;
  end

  // Return the drained value
  biu_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      ((add_valid && !add_keep) || reset),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_data <= current;
  end

  // Write zero to every entry after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_entry <= '0;
    end else if (clearing) begin
      clear_entry <= clear_entry + 6'd1;
      if (clear_entry == 6'd63) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;
  assign busy = read_valid || wait_valid || add_valid || write_valid;

endmodule
