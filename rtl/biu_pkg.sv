// BIU shared types

package biu_pkg;

  localparam int PARTICLE_W = 8;
  localparam int POS_W = 16;
  localparam int DIFF_W = 12;
  localparam int FORCE_W = 21;
  localparam int PAIR_W = 16;
  localparam int LANE_FIFO_DEPTH = 16;
  localparam int BANKS = 4;
  localparam int BANK_ENTRIES = 64;

  // Booth digit tables of the type constants
  localparam int K_DIGITS = 9;
  localparam int R0_DIGITS = 7;
  localparam int TYPES = 16;

  typedef struct packed {
    logic                  valid;
    logic [PARTICLE_W-1:0] index;
    logic [FORCE_W-1:0]    z;
    logic [FORCE_W-1:0]    y;
    logic [FORCE_W-1:0]    x;
  } update_t;

  typedef struct packed {
    logic [19:0] reserved_high;
    logic [3:0]  type_t;
    logic [3:0]  type_b;
    logic [3:0]  type_a;
    logic [4:0]  reserved_low;
    logic        angle;
    logic        bond_b;
    logic        bond_a;
    logic [7:0]  k;
    logic [7:0]  j;
    logic [7:0]  i;
  } topo_word_t;

endpackage
