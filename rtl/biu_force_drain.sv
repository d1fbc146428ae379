// Force drain

module biu_force_drain
  import biu_pkg::*;
#(
  parameter int BANK_LATENCY = 4,
  parameter int BUFFER_DEPTH = 6
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              drain_start,

  output logic [BANKS-1:0]                  drain_req,
  output logic [5:0]                        drain_entry,
  input  logic [BANKS-1:0][3*FORCE_W-1:0]   drain_data,

  output logic                              force_valid,
  output logic [PARTICLE_W-1:0]             force_index,
  output logic [63:0]                       force_data,
  output logic                              force_last,
  input  logic                              force_ready,
  output logic                              force_last_xfer,

  output logic                              busy
);

  localparam int VALUE_W = 3 * FORCE_W;
  localparam int CAPACITY = BUFFER_DEPTH + 1;
  localparam int COUNT_W = $clog2(CAPACITY + 1);
  localparam int FILL_W = $clog2(BUFFER_DEPTH + 1);

  typedef logic [VALUE_W-1:0] value_t;

  // Read issue
  logic                      issuing;
  logic [PARTICLE_W-1:0]     issue_index;
  logic                      issue;
  logic [COUNT_W-1:0]        outstanding;

  // Returning reads
  logic [BANK_LATENCY-1:0]   return_valid;
  logic [BANK_LATENCY-1:0][1:0] return_bank;
  logic                      arrive;
  value_t                    arrive_data;

  // Prefetch buffer
  logic [BUFFER_DEPTH-1:0]   write_pointer;
  logic [BUFFER_DEPTH-1:0]   read_pointer;
  logic [FILL_W-1:0]         fill;
  logic                      buffer_empty;
  value_t [BUFFER_DEPTH-1:0] buffer_row;
  logic [BUFFER_DEPTH-1:0]   row_clk;
  value_t                    buffer_head;
  logic                      push;
  logic                      pop;

  // Output register
  logic                      output_free;
  logic                      output_load;
  logic                      transfer;
  logic [PARTICLE_W-1:0]     output_index;
  logic                      output_clk;

  function automatic logic [BUFFER_DEPTH-1:0] advance(logic [BUFFER_DEPTH-1:0] pointer);
    return {pointer[BUFFER_DEPTH-2:0], pointer[BUFFER_DEPTH-1]};
  endfunction

  function automatic logic [1:0] request_bank(logic [BANKS-1:0] request);
    logic [1:0] bank;
    bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (request[b]) begin
        bank = 2'(b);
      end
    end
    return bank;
  endfunction

  // Issue particles 0 to 255 in order while the buffer has room for them.
  // The index wraps to 0 after each drain, so the first read goes out in
  // the drain_start cycle.
  assign issue = (drain_start || issuing) && (outstanding < COUNT_W'(CAPACITY));

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      issue_index <= '0;
    end else begin
      if (issue) begin
        issue_index <= issue_index + 8'd1;
      end
      if (issue && issue_index == 8'd255) begin
        issuing <= 1'b0;
      end else if (drain_start) begin
        issuing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_req <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        drain_req[b] <= issue && (issue_index[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    drain_entry <= issue_index[7:2];
  end

  // Follow each read to its return from the bank
  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[BANK_LATENCY-2:0], |drain_req};
    end
  end

  always_ff @(posedge clk) begin
    return_bank[0] <= request_bank(drain_req);
    for (int n = 1; n < BANK_LATENCY; n++) begin
      return_bank[n] <= return_bank[n-1];
    end
  end

  assign arrive = return_valid[BANK_LATENCY-1];
  assign arrive_data = drain_data[return_bank[BANK_LATENCY-1]];

  // Prefetch buffer, bypassed when it is empty and the output is free
  assign output_free = !force_valid || force_ready;
  assign buffer_empty = fill == '0;
  assign output_load = output_free && (!buffer_empty || arrive);
  assign pop = output_free && !buffer_empty;
  assign push = arrive && !(output_free && buffer_empty);

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_row
    biu_clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((push && write_pointer[e]) || reset),
      .test_enable (scan_en),
      .gated_clk   (row_clk[e])
    );

    always_ff @(posedge row_clk[e]) begin
      buffer_row[e] <= arrive_data;
    end
  end

  always_comb begin
    buffer_head = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      buffer_head = buffer_head | (read_pointer[e] ? buffer_row[e] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= BUFFER_DEPTH'(1);
      read_pointer <= BUFFER_DEPTH'(1);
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

  // Output register beside the force pins
  assign transfer = force_valid && force_ready;
  assign force_last_xfer = transfer && force_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      force_valid <= 1'b0;
    end else if (output_free) begin
      force_valid <= !buffer_empty || arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || drain_start) begin
      output_index <= '0;
    end else if (output_load) begin
      output_index <= output_index + 8'd1;
    end
  end

  biu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      force_index <= '0;
      force_last <= 1'b0;
    end else begin
      force_index <= output_index;
      force_last <= output_index == 8'd255;
    end
  end

  always_ff @(posedge output_clk) begin
    force_data <= {1'b0, buffer_empty ? arrive_data : buffer_head};
  end

  // Count reads from issue to transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_W'(issue) - COUNT_W'(transfer);
    end
  end

  assign busy = issuing || (outstanding != '0);

endmodule
