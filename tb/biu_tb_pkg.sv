// BIU testbench constants

package biu_tb_pkg;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_WORD_COUNT = 16'h0008;
  localparam logic [15:0] ADDR_BOND = 16'h0100;
  localparam logic [15:0] ADDR_ANGLE = 16'h0200;
  localparam logic [15:0] ADDR_TOPO = 16'h1000;
  localparam logic [15:0] ADDR_EXCL = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4249_5501;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0100;

  // STATUS bits
  localparam int OVERFLOW = 0;
  localparam int ZERO_VECTOR = 1;
  localparam int COMPUTING = 4;
  localparam int DRAINING = 5;
  localparam int LOADED = 6;
  localparam int CLEARING = 7;
  localparam int CORE_RESET = 8;
  localparam logic [31:0] STATUS_DEFINED = 32'h0000_01F3;

  // AHB-Lite encodings
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // Case file limits
  localparam int MAX_STEPS = 8;
  localparam int MAX_CFG = 2048;
  localparam int MAX_BEATS = 8192;
  localparam int PARTICLES = 256;

  // Readable part of a register, or all ones for a table half
  function automatic logic [31:0] register_mask(logic [15:0] address);
    if (address == ADDR_WORD_COUNT) begin
      return 32'h0000_01FF;
    end
    if (address >= ADDR_BOND && address < ADDR_BOND + 16'h0040) begin
      return 32'h0FFF_FFFF;
    end
    if (address >= ADDR_ANGLE && address < ADDR_ANGLE + 16'h0040) begin
      return 32'h0000_FFFF;
    end
    return 32'hFFFF_FFFF;
  endfunction

  // Force record components, sign-extended
  function automatic int force_component(logic [63:0] record, int component);
    logic [20:0] value;
    value = record[21 * component +: 21];
    return int'({{11{value[20]}}, value});
  endfunction

  function automatic string force_text(logic [63:0] record);
    return $sformatf("(%0d, %0d, %0d)", force_component(record, 0), force_component(record, 1),
                     force_component(record, 2));
  endfunction

  // Position components, sign-extended
  function automatic int position_component(logic [63:0] record, int component);
    logic [15:0] value;
    value = record[16 * component +: 16];
    return int'({{16{value[15]}}, value});
  endfunction

endpackage
