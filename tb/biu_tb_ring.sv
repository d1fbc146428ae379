// Halo ring driver and checker

`timescale 1ns / 1ps

module biu_tb_ring (
  input  logic         clk,
  input  logic [255:0] ring_out,
  output logic [255:0] ring_in,
  output int           checked_cycles,
  output int           errors
);

  logic [255:0] history [4];
  int edges = 0;
  logic [31:0] lane_state [8];

  initial begin
    ring_in = '0;
    checked_cycles = 0;
    errors = 0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_state[lane] = 32'h9E37_79B9 ^ (32'h0101_0101 * (lane + 1));
      history[lane % 4] = '0;
    end
  end

  // Step every lane of the xorshift generator
  function automatic logic [255:0] next_pattern();
    logic [255:0] pattern;
    for (int lane = 0; lane < 8; lane++) begin
      lane_state[lane] = lane_state[lane] ^ (lane_state[lane] << 13);
      lane_state[lane] = lane_state[lane] ^ (lane_state[lane] >> 17);
      lane_state[lane] = lane_state[lane] ^ (lane_state[lane] << 5);
      pattern[32 * lane +: 32] = lane_state[lane];
    end
    return pattern;
  endfunction

  // Compare ring_out with ring_in of two cycles before, then drive a new word
  always @(posedge clk) begin
    logic [255:0] pattern;
    edges++;
    if (edges > 3) begin
      checked_cycles++;
      if (ring_out !== history[(edges - 3) % 4]) begin
        errors++;
        if (errors <= 5) begin
          $display("BENCH FAIL ring_two_cycles: ring_out %h differs from ring_in two cycles earlier %h (t=%0t)",
                   ring_out[63:0], history[(edges - 3) % 4][63:0], $time);
        end
      end
    end
    pattern = next_pattern();
    history[edges % 4] = pattern;

    // Change the input a moment after the edge, clear of the design's flops
    #0.1;
    ring_in = pattern;
  end

endmodule
