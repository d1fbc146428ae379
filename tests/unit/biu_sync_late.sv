// Synchronizer model with late resolution

// Stands in for biu_sync in the unit bench. A change of d that arrived since
// the last edge is taken one edge late at random, as a metastable first
// stage may resolve to the old value, so races between synchronized signals
// show up in simulation. Each change gets one draw: a change at the time of
// an edge that the simulator orders after the edge is already taken one
// edge late, and takes no second draw at the next edge.
module biu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;
  realtime last_change = 0.0;
  realtime last_edge = 0.0;

  always @(posedge d or negedge d) begin
    last_change = $realtime;
  end

  always_ff @(posedge clk) begin
    if ((d != stage1) && (last_change > last_edge) && ($urandom_range(0, 1) == 1)) begin
      stage1 <= stage1;
    end else begin
      stage1 <= d;
    end
    stage2 <= stage1;
    last_edge <= $realtime;
  end

  assign q = stage2;

endmodule
