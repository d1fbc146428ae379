// Core-side configuration registers

module biu_config
  import biu_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               link_down,
  input  logic                               req_valid,
  input  logic                               req_write,
  input  logic                               req_illegal,
  input  logic [11:0]                        req_addr,
  input  logic [31:0]                        req_wdata,
  output logic                               rsp_valid,
  output logic                               rsp_error,
  output logic [31:0]                        rsp_rdata,

  input  logic                               computing,
  input  logic                               draining,
  input  logic                               loaded,
  input  logic                               clearing,
  input  logic                               flag_overflow,
  input  logic                               flag_zero,

  output logic [8:0]                         word_count,
  output logic [TYPES-1:0][3*K_DIGITS-1:0]   bond_k,
  output logic [TYPES-1:0][3*R0_DIGITS-1:0]  bond_r0,
  output logic [TYPES-1:0][3*K_DIGITS-1:0]   angle_kt,

  output logic                               topo_req,
  output logic                               topo_we,
  output logic [7:0]                         topo_addr,
  output logic [63:0]                        topo_wdata,
  input  logic [63:0]                        topo_rdata,

  output logic                               excl_req,
  output logic                               excl_we,
  output logic [7:0]                         excl_addr,
  output logic [63:0]                        excl_wdata,
  input  logic [63:0]                        excl_rdata
);

  localparam int K_W = 3 * K_DIGITS;
  localparam int R0_W = 3 * R0_DIGITS;

  logic                   active;
  logic                   busy;
  logic                   hit_status;
  logic                   hit_word_count;
  logic                   hit_bond;
  logic                   hit_angle;
  logic                   hit_topo;
  logic                   hit_excl;
  logic                   hit_table;
  logic                   hit_core_state;
  logic [3:0]             type_index;
  logic [7:0]             entry_index;
  logic                   high_half;
  logic                   stage_match;
  logic                   reject;
  logic                   count_too_big;
  logic                   commit_refused;
  logic                   error;
  logic                   table_read;
  logic                   table_commit;
  logic                   stage_write;
  logic                   stage_empty;
  logic                   status_clear;

  logic                   overflow_flag;
  logic                   zero_flag;
  logic                   stage_valid;
  logic                   stage_excl;
  logic [7:0]             stage_index;
  logic [31:0]            stage_data;
  logic                   read_pending;
  logic                   read_excl;
  logic                   read_high;

  logic [18:0]            k_bits;
  logic [14:0]            r0_bits;
  logic [K_W-1:0]         k_code;
  logic [R0_W-1:0]        r0_code;
  logic [K_W-1:0]         k_read_code;
  logic [15:0]            k_read_value;
  logic [11:0]            r0_read_value;
  logic [31:0]            status_rdata;
  logic [31:0]            register_rdata;
  logic [63:0]            table_rdata;

  logic [TYPES-1:0]       bond_write;
  logic [TYPES-1:0]       angle_write;
  logic [TYPES-1:0]       bond_clk;
  logic [TYPES-1:0]       angle_clk;

  // Decode the request
  assign active = req_valid && !link_down && !reset;
  assign busy = loaded || computing;
  assign hit_status = (req_addr == 12'h001);
  assign hit_word_count = (req_addr == 12'h002);
  assign hit_bond = (req_addr[11:4] == 8'h04);
  assign hit_angle = (req_addr[11:4] == 8'h08);
  assign hit_topo = (req_addr[11:9] == 3'b010);
  assign hit_excl = (req_addr[11:9] == 3'b100);
  assign hit_table = hit_topo || hit_excl;
  assign hit_core_state = hit_word_count || hit_bond || hit_angle || hit_table;
  assign type_index = req_addr[3:0];
  assign entry_index = req_addr[8:1];
  assign high_half = req_addr[0];

  // Judge the request
  assign stage_match = stage_valid && (stage_excl == hit_excl) && (stage_index == entry_index);
  assign count_too_big = hit_word_count && req_write && (req_wdata > 32'd256);
  assign commit_refused = hit_table && req_write && high_half && !stage_match;
  assign reject = req_illegal || !(hit_status || hit_core_state) || (hit_core_state && busy);
  assign error = reject || count_too_big || commit_refused;

  // Act on the tables and the staging register
  assign table_read = active && !error && hit_table && !req_write;
  assign table_commit = active && !error && hit_table && req_write && high_half;
  assign stage_write = active && !error && hit_table && req_write && !high_half;
  assign stage_empty = table_commit || (active && error && hit_table && req_write);
  assign status_clear = active && !error && hit_status && req_write;

  assign topo_req = (table_read || table_commit) && hit_topo;
  assign topo_we = table_commit;
  assign topo_addr = entry_index;
  assign topo_wdata = {req_wdata, stage_data};
  assign excl_req = (table_read || table_commit) && hit_excl;
  assign excl_we = table_commit;
  assign excl_addr = entry_index;
  assign excl_wdata = {req_wdata, stage_data};

  // Stage the low half of an entry
  always_ff @(posedge clk) begin
    if (reset || link_down) begin
      stage_valid <= 1'b0;
    end else if (stage_write) begin
      stage_valid <= 1'b1;
    end else if (stage_empty) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      stage_excl <= hit_excl;
      stage_index <= entry_index;
      stage_data <= req_wdata;
    end
  end

  // Answer a table read one cycle later, from the macro output
  always_ff @(posedge clk) begin
    if (reset || link_down) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read) begin
      read_excl <= hit_excl;
      read_high <= high_half;
    end
  end

  assign table_rdata = read_excl ? excl_rdata : topo_rdata;

  // Keep the word count
  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= '0;
    end else if (active && !error && hit_word_count && req_write) begin
      word_count <= req_wdata[8:0];
    end
  end

  // Recode the written constants to Booth digits
  assign k_bits = {2'b00, req_wdata[15:0], 1'b0};
  assign r0_bits = {2'b00, req_wdata[27:16], 1'b0};

  for (genvar digit = 0; digit < K_DIGITS; digit++) begin : g_k_digit
    assign k_code[3*digit +: 3] = booth_code(k_bits[2*digit +: 3]);
  end

  for (genvar digit = 0; digit < R0_DIGITS; digit++) begin : g_r0_digit
    assign r0_code[3*digit +: 3] = booth_code(r0_bits[2*digit +: 3]);
  end

  // Gate the clock of each type register, opening it during reset
  for (genvar t = 0; t < TYPES; t++) begin : g_type
    logic [K_W-1:0]  k_q;
    logic [R0_W-1:0] r0_q;
    logic [K_W-1:0]  kt_q;

    assign bond_write[t] = active && !error && hit_bond && req_write && (type_index == t[3:0]);
    assign angle_write[t] = active && !error && hit_angle && req_write && (type_index == t[3:0]);

    biu_clock_gate u_bond_gate (
      .clk         (clk),
      .enable      (bond_write[t] || reset),
      .test_enable (scan_en),
      .gated_clk   (bond_clk[t])
    );

    biu_clock_gate u_angle_gate (
      .clk         (clk),
      .enable      (angle_write[t] || reset),
      .test_enable (scan_en),
      .gated_clk   (angle_clk[t])
    );

    always_ff @(posedge bond_clk[t]) begin
      if (reset) begin
        k_q <= '0;
        r0_q <= '0;
      end else begin
        k_q <= k_code;
        r0_q <= r0_code;
      end
    end

    always_ff @(posedge angle_clk[t]) begin
      if (reset) begin
        kt_q <= '0;
      end else begin
        kt_q <= k_code;
      end
    end

    assign bond_k[t] = k_q;
    assign bond_r0[t] = r0_q;
    assign angle_kt[t] = kt_q;
  end

  // Decode the digits of the addressed type for a read
  assign k_read_code = hit_angle ? angle_kt[type_index] : bond_k[type_index];
  assign k_read_value = 16'(booth_value(k_read_code));
  assign r0_read_value = 12'(booth_value({{(K_W-R0_W){1'b0}}, bond_r0[type_index]}));

  // Keep the sticky flags, letting a set win over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_flag <= 1'b0;
      zero_flag <= 1'b0;
    end else begin
      overflow_flag <= (overflow_flag && !(status_clear && req_wdata[0])) || flag_overflow;
      zero_flag <= (zero_flag && !(status_clear && req_wdata[1])) || flag_zero;
    end
  end

  // Select the read data
  assign status_rdata = {23'd0, 1'b0, clearing, loaded, draining, computing, 2'b00, zero_flag, overflow_flag};

  always_comb begin
    if (hit_status) begin
      register_rdata = status_rdata;
    end else if (hit_word_count) begin
      register_rdata = {23'd0, word_count};
    end else if (hit_bond) begin
      register_rdata = {4'd0, r0_read_value, k_read_value};
    end else if (hit_angle) begin
      register_rdata = {16'd0, k_read_value};
    end else begin
      register_rdata = '0;
    end
  end

  assign rsp_valid = (active && !table_read) || read_pending;
  assign rsp_error = !read_pending && error;
  assign rsp_rdata = !read_pending ? register_rdata : (read_high ? table_rdata[63:32] : table_rdata[31:0]);

  // Code the digit of triple b[2n+1], b[2n], b[2n-1] as {neg, two, one}
  function automatic logic [2:0] booth_code(input logic [2:0] triple);
    logic neg;
    logic two;
    logic one;
    neg = triple[2] && !(triple[1] && triple[0]);
    two = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
    one = triple[1] ^ triple[0];
    return {neg, two, one};
  endfunction

  // Sum the digits as the positive part minus the negative part
  function automatic logic [17:0] booth_value(input logic [K_W-1:0] code);
    logic [17:0] positive;
    logic [17:0] negative;
    positive = '0;
    negative = '0;
    for (int digit = 0; digit < K_DIGITS; digit++) begin
      if (code[3*digit+2]) begin
        negative[2*digit +: 2] = code[3*digit +: 2];
      end else begin
        positive[2*digit +: 2] = code[3*digit +: 2];
      end
    end
    return positive - negative;
  endfunction

endmodule
