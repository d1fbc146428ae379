// Pair intake

module biu_pair_intake
  import biu_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  compute_start,
  input  logic                  computing,
  output logic                  pair_done,
  output logic                  busy,

  input  logic                  pair_valid,
  input  logic [PARTICLE_W-1:0] pair_first,
  input  logic [PARTICLE_W-1:0] pair_second0,
  input  logic [PARTICLE_W-1:0] pair_second1,
  input  logic [3*PAIR_W-1:0]   pair_force0,
  input  logic [3*PAIR_W-1:0]   pair_force1,
  input  logic [1:0]            pair_mask,
  input  logic                  pair_last,
  output logic                  pair_ready,

  output logic                  excl_re,
  output logic [PARTICLE_W-1:0] excl_addr,
  input  logic [63:0]           excl_rdata,

  output logic                  out_valid,
  output update_t               out_first,
  output update_t               out_second0,
  output update_t               out_second1,
  input  logic                  out_ready
);

  localparam int FILL_W = $clog2(FIFO_DEPTH + 1);
  localparam int INFLIGHT_W = $clog2(FIFO_DEPTH + 4);

  localparam int SUM_W = PAIR_W + 1;

  typedef struct packed {
    logic                  last;
    logic [1:0]            mask;
    logic [PARTICLE_W-1:0] first;
    logic [PARTICLE_W-1:0] second0;
    logic [PARTICLE_W-1:0] second1;
    logic [3*PAIR_W-1:0]   force0;
    logic [3*PAIR_W-1:0]   force1;
  } beat_t;

  // Queued updates keep 17-bit components, the widest a sum or negated
  // pair force can be
  typedef struct packed {
    logic                   last;
    logic [1:0]             survive;
    logic [PARTICLE_W-1:0]  first;
    logic [PARTICLE_W-1:0]  second0;
    logic [PARTICLE_W-1:0]  second1;
    logic [2:0][SUM_W-1:0]  first_value;
    logic [2:0][SUM_W-1:0]  second0_value;
    logic [2:0][SUM_W-1:0]  second1_value;
  } entry_t;

  logic                   take;
  logic                   last_taken;
  logic [INFLIGHT_W-1:0]  inflight;

  // Port, read and compare stages
  logic                   port_valid;
  beat_t                  port_beat;
  logic                   port_clk;
  logic                   read_valid;
  beat_t                  read_beat;
  logic                   read_clk;
  logic                   check_valid;
  beat_t                  check_beat;
  logic [53:0]            check_list;
  logic                   check_clk;
  logic [1:0]             excluded;
  logic [1:0]             survive;
  entry_t                 checked;

  // Output FIFO
  logic [FIFO_DEPTH-1:0]  write_pointer;
  logic [FIFO_DEPTH-1:0]  read_pointer;
  logic [FILL_W-1:0]      fill;
  entry_t [FIFO_DEPTH-1:0] fifo_row;
  logic [FIFO_DEPTH-1:0]  row_clk;
  entry_t                 head;
  logic                   push;
  logic                   pop;

  function automatic logic [FIFO_DEPTH-1:0] advance(logic [FIFO_DEPTH-1:0] pointer);
    return {pointer[FIFO_DEPTH-2:0], pointer[FIFO_DEPTH-1]};
  endfunction

  function automatic logic [SUM_W-1:0] extend(logic [PAIR_W-1:0] component);
    return {component[PAIR_W-1], component};
  endfunction

  function automatic logic [FORCE_W-1:0] widen(logic [SUM_W-1:0] component);
    return {{(FORCE_W - SUM_W){component[SUM_W-1]}}, component};
  endfunction

  assign take = pair_valid && pair_ready;

  // Take beats during compute until the last one
  always_ff @(posedge clk) begin
    if (reset || compute_start) begin
      last_taken <= 1'b0;
    end else if (take && pair_last) begin
      last_taken <= 1'b1;
    end
  end

  // Count every beat that could still land in the FIFO. The pop of this
  // cycle is left out to keep the crossbar's ready off this path, which
  // costs one FIFO row.
  assign inflight = INFLIGHT_W'(take) + INFLIGHT_W'(port_valid) + INFLIGHT_W'(read_valid)
                  + INFLIGHT_W'(fill) + INFLIGHT_W'(push);

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_ready <= 1'b0;
    end else begin
      pair_ready <= computing && !last_taken && !(take && pair_last) && (inflight < INFLIGHT_W'(FIFO_DEPTH));
    end
  end

  // Capture the beat beside the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      read_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      port_valid <= take;
      read_valid <= port_valid;
      check_valid <= read_valid;
    end
  end

  biu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= '{last: pair_last, mask: pair_mask, first: pair_first, second0: pair_second0,
                   second1: pair_second1, force0: pair_force0, force1: pair_force1};
  end

  // Read the exclusion list of the first particle
  assign excl_re = port_valid;
  assign excl_addr = port_beat.first;

  biu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (port_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_beat <= port_beat;
  end

  // Capture the list as it returns
  biu_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (read_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_beat <= read_beat;
    check_list <= excl_rdata[53:0];
  end

  // Drop pairs whose second particle is a valid partner
  always_comb begin
    excluded = '0;
    for (int n = 0; n < 6; n++) begin
      if (check_list[48+n] && (check_list[8*n +: 8] == check_beat.second0)) begin
        excluded[0] = 1'b1;
      end
      if (check_list[48+n] && (check_list[8*n +: 8] == check_beat.second1)) begin
        excluded[1] = 1'b1;
      end
    end
    survive = check_beat.mask & ~excluded;
  end

  // Form the three updates: the sum on the first particle, the negated
  // forces on the second particles
  always_comb begin
    checked.last = check_beat.last;
    checked.survive = survive;
    checked.first = check_beat.first;
    checked.second0 = check_beat.second0;
    checked.second1 = check_beat.second1;
    for (int c = 0; c < 3; c++) begin
      logic [SUM_W-1:0] force0;
      logic [SUM_W-1:0] force1;
      logic [SUM_W-1:0] sum;
      force0 = extend(check_beat.force0[c*PAIR_W +: PAIR_W]);
      force1 = extend(check_beat.force1[c*PAIR_W +: PAIR_W]);
      sum = force0 + force1;
      if (survive == 2'b11) begin
        checked.first_value[c] = sum;
      end else if (survive[0]) begin
        checked.first_value[c] = force0;
      end else begin
        checked.first_value[c] = force1;
      end
      checked.second0_value[c] = -force0;
      checked.second1_value[c] = -force1;
    end
  end

  // Queue beats with a surviving pair
  assign push = check_valid && (|survive);
  assign pop = out_valid && out_ready;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_row
    biu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((push && write_pointer[e]) || reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk[e])
    );

    always_ff @(posedge row_clk[e]) begin
      fifo_row[e] <= checked;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= FIFO_DEPTH'(1);
      read_pointer <= FIFO_DEPTH'(1);
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      fill <= fill + FILL_W'(push) - FILL_W'(pop);
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      head = head | (read_pointer[e] ? fifo_row[e] : '0);
    end
  end

  assign out_valid = fill != '0;

  always_comb begin
    out_first.valid = |head.survive;
    out_first.index = head.first;
    out_second0.valid = head.survive[0];
    out_second0.index = head.second0;
    out_second1.valid = head.survive[1];
    out_second1.index = head.second1;
    for (int c = 0; c < 3; c++) begin
      out_first[c*FORCE_W +: FORCE_W] = widen(head.first_value[c]);
      out_second0[c*FORCE_W +: FORCE_W] = widen(head.second0_value[c]);
      out_second1[c*FORCE_W +: FORCE_W] = widen(head.second1_value[c]);
    end
  end

  // Mark the stream done once the last beat has left
  always_ff @(posedge clk) begin
    if (reset || compute_start) begin
      pair_done <= 1'b0;
    end else if ((pop && head.last) || (check_valid && check_beat.last && !(|survive))) begin
      pair_done <= 1'b1;
    end
  end

  assign busy = port_valid || read_valid || check_valid || (fill != '0);

endmodule
