// Step phase control

module biu_step_ctrl (
  input  logic clk,
  input  logic reset,

  input  logic pos_last_xfer,
  input  logic walk_done,
  input  logic pair_done,
  input  logic updates_idle,
  input  logic force_last_xfer,
  input  logic clear_done,

  output logic load_open,
  output logic loaded,
  output logic compute_start,
  output logic computing,
  output logic drain_start,
  output logic draining
);

  logic compute_end;

  // Start once loaded, cleared and no drain is running
  assign compute_start = loaded && clear_done && !computing && !draining;

  // End when the walk, the pairs and every update are done
  assign compute_end = computing && walk_done && pair_done && updates_idle;
  assign drain_start = compute_end;

  // Close the load from the last position until compute ends
  assign load_open = clear_done && !loaded && !computing;

  // Track the phases
  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= 1'b0;
      computing <= 1'b0;
      draining <= 1'b0;
    end else begin
      if (pos_last_xfer) begin
        loaded <= 1'b1;
      end else if (compute_start) begin
        loaded <= 1'b0;
      end

      if (compute_start) begin
        computing <= 1'b1;
      end else if (compute_end) begin
        computing <= 1'b0;
      end

      if (compute_end) begin
        draining <= 1'b1;
      end else if (force_last_xfer) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
