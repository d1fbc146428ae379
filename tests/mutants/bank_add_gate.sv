// Mutant 92 against the bank: every output that the block reads is unchanged
//
// Mutant 92 inverts reset in the clock enable of the add stage, so that its
// registers load on every cycle outside reset and not in reset. They are read
// only while add_valid is high, and add_valid, which the mutation leaves
// alone, is high only after a cycle with wait_valid high, in which both
// versions load them alike. The drained value differs only until the first
// drain after reset. The drain unit reads a bank's drain_data BANK_LATENCY
// cycles after its request (return_valid in biu_force_drain.sv), after the
// drain has passed the add stage, so the block reads it only where this
// proof holds it equal. Not proved here: that a drain request never meets
// an update in the same cycle, which would make the bank read an update in
// place of the drain in both versions alike. drain_phase.sv and
// drain_idle.sv prove that condition on the block, and
// tests/unit/run_drain_update.sh checks it in simulation over the block's
// bench runs.

module bank_add_gate
  import biu_pkg::*;
(
  input logic                      clk,
  input logic                      reset,
  input logic                      scan_en,
  input logic                      in_valid,
  input logic [5:0]                in_entry,
  input logic [3*FORCE_W-1:0]      in_value,
  input logic                      drain_req,
  input logic [5:0]                drain_entry,
  input logic [63:0]               rf_rdata
);

  logic [1:0][3*FORCE_W-1:0] drain_data;
  logic [1:0]                rf_ren;
  logic [1:0][5:0]           rf_raddr;
  logic [1:0]                rf_wen;
  logic [1:0][5:0]           rf_waddr;
  logic [1:0][63:0]          rf_wdata;
  logic [1:0]                clear_done;
  logic [1:0]                busy;

  // Both versions read one free rf_rdata. Their macro ports are asserted
  // equal below, so this covers any macro contents.
  biu_acc_bank u_real (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_entry    (in_entry),
    .in_value    (in_value),
    .drain_req   (drain_req),
    .drain_entry (drain_entry),
    .drain_data  (drain_data[0]),
    .rf_ren      (rf_ren[0]),
    .rf_raddr    (rf_raddr[0]),
    .rf_rdata    (rf_rdata),
    .rf_wen      (rf_wen[0]),
    .rf_waddr    (rf_waddr[0]),
    .rf_wdata    (rf_wdata[0]),
    .clear_done  (clear_done[0]),
    .busy        (busy[0])
  );

  biu_acc_bank_mutant u_mutant (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_entry    (in_entry),
    .in_value    (in_value),
    .drain_req   (drain_req),
    .drain_entry (drain_entry),
    .drain_data  (drain_data[1]),
    .rf_ren      (rf_ren[1]),
    .rf_raddr    (rf_raddr[1]),
    .rf_rdata    (rf_rdata),
    .rf_wen      (rf_wen[1]),
    .rf_waddr    (rf_waddr[1]),
    .rf_wdata    (rf_wdata[1]),
    .clear_done  (clear_done[1]),
    .busy        (busy[1])
  );

  // A drain has loaded drain_data since reset
  logic drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      drained <= 1'b0;
    end else if (u_real.add_valid && !u_real.add_keep) begin
      drained <= 1'b1;
    end
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // The state of both versions, the add stage where it is read
  always_comb begin
    assert (u_real.read_valid == u_mutant.read_valid);
    assert (u_real.read_drain == u_mutant.read_drain);
    assert (u_real.read_entry == u_mutant.read_entry);
    assert (u_real.read_value == u_mutant.read_value);
    assert (u_real.wait_valid == u_mutant.wait_valid);
    assert (u_real.wait_drain == u_mutant.wait_drain);
    assert (u_real.wait_entry == u_mutant.wait_entry);
    assert (u_real.wait_value == u_mutant.wait_value);
    assert (u_real.add_valid == u_mutant.add_valid);
    assert (u_real.add_keep == u_mutant.add_keep);
    assert (!u_real.add_valid || u_real.add_entry == u_mutant.add_entry);
    assert (!u_real.add_valid || u_real.add_value_q == u_mutant.add_value_q);
    assert (!u_real.add_valid || u_real.add_base == u_mutant.add_base);
    assert (!u_real.add_valid || u_real.add_forward == u_mutant.add_forward);
    assert (!u_real.add_valid || !u_real.add_forward || u_real.write_valid);
    assert (!u_real.add_keep || u_real.add_valid);
    assert (u_real.write_valid == u_mutant.write_valid);
    assert (!u_real.write_valid || u_real.write_entry == u_mutant.write_entry);
    assert (!u_real.write_valid || u_real.write_value == u_mutant.write_value);
    assert (u_real.written_valid == u_mutant.written_valid);
    assert (!u_real.written_valid || u_real.written_entry == u_mutant.written_entry);
    assert (!u_real.written_valid || u_real.written_value == u_mutant.written_value);
    assert (u_real.clearing == u_mutant.clearing);
    assert (u_real.clear_entry == u_mutant.clear_entry);
  end

  // The outputs: the macro ports and flags always, the write data with its
  // enable, the drained value once a drain has loaded it
  always_comb begin
    assert (rf_ren[0] == rf_ren[1]);
    assert (rf_raddr[0] == rf_raddr[1]);
    assert (rf_wen[0] == rf_wen[1]);
    assert (!rf_wen[0] || rf_waddr[0] == rf_waddr[1]);
    assert (!rf_wen[0] || rf_wdata[0] == rf_wdata[1]);
    assert (clear_done[0] == clear_done[1]);
    assert (busy[0] == busy[1]);
    assert (!drained || drain_data[0] == drain_data[1]);
  end

endmodule
