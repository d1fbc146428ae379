// Halo ring stages

module biu_halo_ring (
  input  logic         clk,
  input  logic [255:0] ring_in,
  output logic [255:0] ring_out
);

  logic [255:0] stage1;
  logic [255:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= ring_in;
    stage2 <= stage1;
  end

  assign ring_out = stage2;

endmodule
