// Carry-save adder tree

module biu_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(int first, int levels);
    int count;
    count = first;
    for (int n = 0; n < levels; n++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(int first);
    int count;
    int levels;
    count = first;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows;

  // Reduce each group of three rows to a sum and a shifted carry
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = IN_ROWS - GROUPS; row < ROWS; row++) begin : idle
      assign level_rows[level+1][row] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];

  if (ROWS > 1) begin : two_rows
    assign carry = level_rows[LEVELS][1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
