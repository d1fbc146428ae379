// Drain against update in the accumulator banks
//
// A bank that gets an update and a drain request in one cycle reads the
// update's entry and loses the drain (biu_acc_bank.sv: read_drain is
// drain_req && !in_valid), so the drain unit would take a wrong value. The
// step controller starts the drain only after compute has ended and the
// crossbar is empty, so the two are not meant to meet. This checker, bound
// into every bank of the full block, stops the simulation where they do,
// and at the end prints how many updates and drain requests it saw.
//
// Built with +define+BAD_DRAIN_CHECK it fires on the first update alone, to
// show that the check can fail.

module biu_drain_update_check (
  input logic clk,
  input logic reset,
  input logic in_valid,
  input logic drain_req
);

  int unsigned updates = 0;
  int unsigned drains = 0;

  always @(posedge clk) begin
    if (!reset) begin
`ifdef BAD_DRAIN_CHECK
      if (in_valid) begin
        $display("DRAIN_UPDATE_CHECK FAIL %m: update at %0t (the check built to fail)", $time);
        $fatal(1);
      end
`else
      if (in_valid && drain_req) begin
        $display("DRAIN_UPDATE_CHECK FAIL %m: drain request and update in one cycle at %0t", $time);
        $fatal(1);
      end
`endif
      if (in_valid) updates <= updates + 1;
      if (drain_req) drains <= drains + 1;
    end
  end

  final $display("DRAIN_UPDATE_CHECK %m: %0d updates, %0d drain requests", updates, drains);

endmodule

bind biu_acc_bank biu_drain_update_check u_drain_update_check (
  .clk       (clk),
  .reset     (reset),
  .in_valid  (in_valid),
  .drain_req (drain_req)
);
