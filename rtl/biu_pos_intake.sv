// Position intake

module biu_pos_intake
  import biu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  load_open,
  output logic                  pos_last_xfer,

  input  logic                  pos_valid,
  input  logic [PARTICLE_W-1:0] pos_index,
  input  logic [63:0]           pos_data,
  input  logic                  pos_last,
  output logic                  pos_ready,

  output logic                  copy_we,
  output logic [PARTICLE_W-1:0] copy_addr,
  output logic [63:0]           copy_wdata
);

  logic                  pos_xfer;
  logic                  capture_clk;
  logic [PARTICLE_W-1:0] index_q;
  logic [3*POS_W-1:0]    data_q;

  assign pos_xfer = pos_valid && pos_ready;
  assign pos_last_xfer = pos_xfer && pos_last;

  // Close ready after the last position
  always_ff @(posedge clk) begin
    if (reset) begin
      pos_ready <= 1'b0;
    end else begin
      pos_ready <= load_open && !pos_last_xfer;
    end
  end

  // Register the transfer beside the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      copy_we <= 1'b0;
    end else begin
      copy_we <= pos_xfer;
    end
  end

  biu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (pos_xfer || reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    index_q <= pos_index;
    data_q <= pos_data[3*POS_W-1:0];
  end

  // Write the same word to all three copies
  assign copy_addr = index_q;
  assign copy_wdata = {{(64 - 3*POS_W){1'b0}}, data_q};

endmodule
