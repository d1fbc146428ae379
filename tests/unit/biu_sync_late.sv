// Synchronizer model with late resolution

// Stands in for biu_sync in the unit bench. A change of d that arrived during
// the last period is taken one edge late at random, as a metastable first
// stage may resolve to the old value, so races between synchronized signals
// show up in simulation.
module biu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic last_d;
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    last_d <= d;
    if ((d != last_d) && ($urandom_range(0, 1) == 1)) begin
      stage1 <= stage1;
    end else begin
      stage1 <= d;
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
