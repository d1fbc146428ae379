// Bonded lane

module biu_bond_lane
  import biu_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k,
  input  logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0,
  input  logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt,

  input  logic                              in_valid,
  input  logic [63:0]                       in_word,
  input  logic [3*POS_W-1:0]                in_pos_i,
  input  logic [3*POS_W-1:0]                in_pos_j,
  input  logic [3*POS_W-1:0]                in_pos_k,

  output logic                              out_valid,
  output update_t                           out_i,
  output update_t                           out_j,
  output update_t                           out_k,
  input  logic                              out_ready,

  output logic                              flag_overflow,
  output logic                              flag_zero,
  output logic                              busy
);

  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int DIFF_MAX = 2 ** (DIFF_W - 1) - 1;
  localparam int UNIT = 16384;
  localparam int G_MAX = 32767;
  localparam int G_MIN = -32768;

  typedef logic [2:0][DIFF_W-1:0]  vector_t;
  typedef logic [2:0][DIFF_W:0]    normal_t;
  typedef logic [2:0][15:0]        unit_t;
  typedef logic [2:0][FORCE_W-1:0] force_t;

  typedef struct packed {
    logic       used;
    logic       bond;
    logic [3:0] bond_type;
    logic       angle;
    logic [3:0] angle_type;
  } item_t;

  typedef struct packed {
    logic                  valid_k;
    logic [PARTICLE_W-1:0] k;
    logic                  valid_j;
    logic [PARTICLE_W-1:0] j;
    logic                  valid_i;
    logic [PARTICLE_W-1:0] i;
  } head_t;

  // Saturate a position difference, with the overflow bit on top
  function automatic logic [DIFF_W:0] clamp_difference(logic [POS_W-1:0] to, logic [POS_W-1:0] from);
    logic signed [POS_W:0] raw;
    raw = $signed({to[POS_W-1], to}) - $signed({from[POS_W-1], from});
    if (32'(raw) > DIFF_MAX) begin
      return {1'b1, DIFF_W'(DIFF_MAX)};
    end else if (32'(raw) < -DIFF_MAX) begin
      return {1'b1, DIFF_W'(-DIFF_MAX)};
    end
    return {1'b0, raw[DIFF_W-1:0]};
  endfunction

  function automatic logic [15:0] clamp_unit(logic signed [31:0] value);
    if (value > UNIT) begin
      return 16'(UNIT);
    end else if (value < -UNIT) begin
      return 16'(-UNIT);
    end
    return value[15:0];
  endfunction

  // Bias a right shift by base + e to round half away from zero
  function automatic logic [36:0] round_bias(int base, logic [3:0] e, logic negative);
    logic [36:0] bias;
    int          n;
    n = base + int'(e);
    for (int b = 0; b < 37; b++) begin
      if (b == n - 1) begin
        bias[b] = !negative;
      end else if (b < n - 1) begin
        bias[b] = negative;
      end else begin
        bias[b] = 1'b0;
      end
    end
    return bias;
  endfunction

  // Add the rounding bias 2^(2+e) and the offset -4096 of g, both scaled by 2^(3+e)
  function automatic logic [28:0] g_bias(logic [3:0] e);
    logic [28:0] bias;
    for (int b = 0; b < 29; b++) begin
      bias[b] = (b == 2 + int'(e)) || (b >= 15 + int'(e));
    end
    return bias;
  endfunction

  // Track items: stage n holds vector a, or vector b when second is set
  logic        word_first;
  logic [15:2] valid_q;
  logic [15:2] second_q;
  logic [15:1] stage_valid;
  logic [15:1] stage_second;

  assign stage_valid = {valid_q, in_valid || word_first};
  assign stage_second = {second_q, word_first};

  always_ff @(posedge clk) begin
    if (reset) begin
      word_first <= 1'b0;
      valid_q <= '0;
      second_q <= '0;
    end else begin
      word_first <= in_valid;
      valid_q <= stage_valid[14:1];
      second_q <= stage_second[14:1];
    end
  end

  // Gate every stage register on the valid of its item
  logic        word_clk;
  logic [14:1] stage_clk;
  logic        hold_clk;
  logic        dot_clk;
  logic        cos_clk;

  biu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  for (genvar n = 1; n <= 14; n++) begin : stage
    biu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[n] || reset),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  biu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((stage_valid[8] && !stage_second[8]) || reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  biu_clock_gate u_dot_gate (
    .clk         (clk),
    .enable      ((stage_valid[8] && stage_second[8]) || reset),
    .test_enable (scan_en),
    .gated_clk   (dot_clk)
  );

  biu_clock_gate u_cos_gate (
    .clk         (clk),
    .enable      ((stage_valid[9] && stage_second[9]) || reset),
    .test_enable (scan_en),
    .gated_clk   (cos_clk)
  );

  // Stage 1: form both differences, pass a on at once and b a cycle later
  topo_word_t                   word;
  vector_t                      in_diff_a;
  vector_t                      in_diff_b;
  logic [2:0]                   over_a;
  logic [2:0]                   over_b;
  item_t                        in_item_a;
  item_t                        in_item_b;
  vector_t                      hold_diff_b;
  logic                         hold_over_b;
  item_t                        hold_item_b;
  vector_t                      stage1_vector;
  logic [2:0][3*(DIFF_W/2)-1:0] stage1_codes;
  vector_t                      s2_vector;
  logic [2:0][3*(DIFF_W/2)-1:0] s2_codes;
  logic                         s2_over;
  item_t                        s2_item;

  assign word = in_word;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      {over_a[c], in_diff_a[c]} = clamp_difference(in_pos_i[POS_W*c +: POS_W], in_pos_j[POS_W*c +: POS_W]);
      {over_b[c], in_diff_b[c]} = clamp_difference(in_pos_k[POS_W*c +: POS_W], in_pos_j[POS_W*c +: POS_W]);
    end
  end

  assign in_item_a = '{
    used: word.bond_a || word.angle, bond: word.bond_a, bond_type: word.type_a,
    angle: word.angle, angle_type: word.type_t
  };
  assign in_item_b = '{
    used: word.bond_b || word.angle, bond: word.bond_b, bond_type: word.type_b,
    angle: word.angle, angle_type: word.type_t
  };

  always_ff @(posedge word_clk) begin
    hold_diff_b <= in_diff_b;
    hold_over_b <= |over_b;
    hold_item_b <= in_item_b;
  end

  // Recode the vector for the squares ahead of stage 2
  assign stage1_vector = word_first ? hold_diff_b : in_diff_a;

  for (genvar c = 0; c < 3; c++) begin : square_code
    biu_booth_encode #(
      .WIDTH (DIFF_W)
    ) u_encode (
      .value  (stage1_vector[c]),
      .negate (1'b0),
      .codes  (stage1_codes[c])
    );
  end

  always_ff @(posedge stage_clk[1]) begin
    s2_vector <= stage1_vector;
    s2_codes <= stage1_codes;
    s2_over <= word_first ? hold_over_b : |over_a;
    s2_item <= word_first ? hold_item_b : in_item_a;
  end

  // Flag only a vector that an enabled term uses
  always_ff @(posedge clk) begin
    if (reset) begin
      flag_overflow <= 1'b0;
    end else begin
      flag_overflow <= stage_valid[2] && s2_item.used && s2_over;
    end
  end

  // Stage 2: square the vector
  logic [23:0] square_sum;
  vector_t     s3_vector;
  item_t       s3_item;

  biu_booth_mult #(
    .TERMS          (3),
    .DIGITS         (DIFF_W / 2),
    .MULTIPLICAND_W (DIFF_W),
    .PRODUCT_W      (24)
  ) u_square (
    .clk          (stage_clk[2]),
    .codes        (s2_codes),
    .multiplicand (s2_vector),
    .addend       ('0),
    .product      (square_sum)
  );

  always_ff @(posedge stage_clk[2]) begin
    s3_vector <= s2_vector;
    s3_item <= s2_item;
  end

  // Stages 3 to 5: take the inverse square root
  logic [15:0] rsqrt_r;
  logic [3:0]  rsqrt_e;
  logic        rsqrt_zero;
  vector_t     s4_vector;
  item_t       s4_item;
  vector_t     s5_vector;
  item_t       s5_item;

  biu_rsqrt u_rsqrt (
    .normalize_clk (stage_clk[3]),
    .product_clk   (stage_clk[4]),
    .q             (square_sum),
    .r             (rsqrt_r),
    .e             (rsqrt_e),
    .zero          (rsqrt_zero)
  );

  always_ff @(posedge stage_clk[3]) begin
    s4_vector <= s3_vector;
    s4_item <= s3_item;
  end

  always_ff @(posedge stage_clk[4]) begin
    s5_vector <= s4_vector;
    s5_item <= s4_item;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flag_zero <= 1'b0;
    end else begin
      flag_zero <= stage_valid[5] && s5_item.used && rsqrt_zero;
    end
  end

  // Stage 5: prepare the operands of the stage 6 products
  normal_t                normal;
  vector_t                s6_vector;
  normal_t                s6_normal;
  logic                   s6_bond;
  logic [3:0]             s6_bond_type;
  logic [15:0]            s6_r;
  logic [3:0]             s6_e;
  logic [3*R0_DIGITS-1:0] s6_r0_codes;
  logic [3*K_DIGITS-1:0]  s6_kt_codes;

  // Scale the vector by 2^(11-e), so that the unit vector needs no variable shift.
  // Every component is below 2^(e+1), so the result fits DIFF_W + 1 bits.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      normal[c] = (DIFF_W + 1)'($signed(s5_vector[c])) << (4'd11 - rsqrt_e);
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    s6_vector <= s5_vector;
    s6_normal <= normal;
    s6_bond <= s5_item.bond;
    s6_bond_type <= s5_item.bond_type;
    s6_r <= rsqrt_r;
    s6_e <= rsqrt_e;
    s6_r0_codes <= bond_r0[s5_item.bond_type];

    // Zero kt for a word without angle, so that its angle terms vanish
    s6_kt_codes <= s5_item.angle ? angle_kt[s5_item.angle_type] : '0;
  end

  // Stage 6: multiply r by r0, the normalized vector and kt
  logic [28:0]      g_product;
  logic [2:0][28:0] unit_product;
  logic [31:0]      m_product;
  vector_t          s7_vector;
  logic             s7_bond;
  logic [3:0]       s7_bond_type;
  logic [3:0]       s7_e;

  biu_booth_mult #(
    .TERMS          (1),
    .DIGITS         (R0_DIGITS),
    .MULTIPLICAND_W (17),
    .PRODUCT_W      (29)
  ) u_g_mult (
    .clk          (stage_clk[6]),
    .codes        (s6_r0_codes),
    .multiplicand ({1'b0, s6_r}),
    .addend       (g_bias(s6_e)),
    .product      (g_product)
  );

  for (genvar c = 0; c < 3; c++) begin : unit
    biu_mult #(
      .TERMS          (1),
      .MULTIPLIER_W   (DIFF_W + 2),
      .MULTIPLICAND_W (17),
      .PRODUCT_W      (29)
    ) u_mult (
      .clk          (stage_clk[6]),
      .multiplier   ({s6_normal[c][DIFF_W], s6_normal[c]}),
      .multiplicand ({1'b0, s6_r}),
      .addend       (29'(round_bias(12, 4'd0, s6_normal[c][DIFF_W]))),
      .product      (unit_product[c])
    );
  end

  biu_booth_mult #(
    .TERMS          (1),
    .DIGITS         (K_DIGITS),
    .MULTIPLICAND_W (17),
    .PRODUCT_W      (32)
  ) u_m_mult (
    .clk          (stage_clk[6]),
    .codes        (s6_kt_codes),
    .multiplicand ({1'b0, s6_r}),
    .addend       (32'h0000_8000),
    .product      (m_product)
  );

  always_ff @(posedge stage_clk[6]) begin
    s7_vector <= s6_vector;
    s7_bond <= s6_bond;
    s7_bond_type <= s6_bond_type;
    s7_e <= s6_e;
  end

  // Stage 7: add up g, ua or ub, and m = rnd(kt r, 16)
  unit_t                 unit_vector;
  vector_t               s8_vector;
  logic [3:0]            s8_e;
  logic [28:0]           s8_g_sum;
  logic [2:0][23:0]      unit_codes;
  unit_t                 s8_unit;
  logic [2:0][23:0]      s8_unit_codes;
  logic [15:0]           s8_m;
  logic [3*K_DIGITS-1:0] s8_k_codes;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      unit_vector[c] = clamp_unit(32'($signed(unit_product[c]) >>> 12));
    end
  end

  // Recode ub for the dot product ahead of stage 8
  for (genvar c = 0; c < 3; c++) begin : unit_code
    biu_booth_encode #(
      .WIDTH (16)
    ) u_encode (
      .value  (unit_vector[c]),
      .negate (1'b0),
      .codes  (unit_codes[c])
    );
  end

  always_ff @(posedge stage_clk[7]) begin
    s8_vector <= s7_vector;
    s8_e <= s7_e;
    s8_g_sum <= g_product;
    s8_unit <= unit_vector;
    s8_unit_codes <= unit_codes;
    s8_m <= m_product[31:16];

    // Zero k for a disabled bond, so that its force vanishes
    s8_k_codes <= s7_bond ? bond_k[s7_bond_type] : '0;
  end

  // Stage 8: shift and saturate g, whose bias was added in stage 6
  logic signed [28:0]    g_shifted;
  logic [15:0]           g;
  vector_t               s9_vector;
  logic [15:0]           s9_g;
  logic [3*K_DIGITS-1:0] s9_k_codes;

  assign g_shifted = ($signed(s8_g_sum) >>> 3) >>> s8_e;

  always_comb begin
    if (32'(g_shifted) > G_MAX) begin
      g = 16'(G_MAX);
    end else if (32'(g_shifted) < G_MIN) begin
      g = 16'(G_MIN);
    end else begin
      g = g_shifted[15:0];
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    s9_vector <= s8_vector;
    s9_g <= g;
    s9_k_codes <= s8_k_codes;
  end

  // Hold ua in the first cycle and form ua.ub in the second
  unit_t       hold_ua;
  logic [15:0] hold_ma;
  logic [3:0]  hold_e;
  logic [30:0] dot_product;
  unit_t       dot_ua;
  unit_t       dot_ub;
  logic [15:0] dot_ma;
  logic [15:0] dot_mb;
  logic [3:0]  dot_e_a;
  logic [3:0]  dot_e_b;

  always_ff @(posedge hold_clk) begin
    hold_ua <= s8_unit;
    hold_ma <= s8_m;
    hold_e <= s8_e;
  end

  biu_booth_mult #(
    .TERMS          (3),
    .DIGITS         (8),
    .MULTIPLICAND_W (16),
    .PRODUCT_W      (31)
  ) u_dot (
    .clk          (dot_clk),
    .codes        (s8_unit_codes),
    .multiplicand (hold_ua),
    .addend       ('0),
    .product      (dot_product)
  );

  always_ff @(posedge dot_clk) begin
    dot_ua <= hold_ua;
    dot_ub <= s8_unit;
    dot_ma <= hold_ma;
    dot_mb <= s8_m;
    dot_e_a <= hold_e;
    dot_e_b <= s8_e;
  end

  // Stage 9: multiply k by g
  logic [32:0] h_product;
  vector_t     s10_vector;

  biu_booth_mult #(
    .TERMS          (1),
    .DIGITS         (K_DIGITS),
    .MULTIPLICAND_W (16),
    .PRODUCT_W      (33)
  ) u_h_mult (
    .clk          (stage_clk[9]),
    .codes        (s9_k_codes),
    .multiplicand (s9_g),
    .addend       (33'(round_bias(12, 4'd0, s9_g[15]))),
    .product      (h_product)
  );

  always_ff @(posedge stage_clk[9]) begin
    s10_vector <= s9_vector;
  end

  // Round and saturate the cosine in the second cycle
  logic [16:0] cos_rounded;
  logic [15:0] cos;
  unit_t       angle_ua;
  unit_t       angle_ub;
  logic [15:0] angle_ma;
  logic [15:0] angle_mb;
  logic [3:0]  angle_e_a;
  logic [3:0]  angle_e_b;
  logic [15:0] angle_cos;

  biu_round_shift #(
    .IN_W  (31),
    .SHIFT (14)
  ) u_cos_round (
    .value   (dot_product),
    .rounded (cos_rounded)
  );

  assign cos = clamp_unit(32'($signed(cos_rounded)));

  always_ff @(posedge cos_clk) begin
    angle_ua <= dot_ua;
    angle_ub <= dot_ub;
    angle_ma <= dot_ma;
    angle_mb <= dot_mb;
    angle_e_a <= dot_e_a;
    angle_e_b <= dot_e_b;
    angle_cos <= cos;
  end

  // Stage 10: add up h
  vector_t            s11_vector;
  logic [FORCE_W-1:0] s11_h;

  always_ff @(posedge stage_clk[10]) begin
    s11_vector <= s10_vector;
    s11_h <= h_product[32:12];
  end

  // Stage 11: multiply h by the vector
  logic [2:0][28:0] bond_product;

  for (genvar c = 0; c < 3; c++) begin : bond
    biu_mult #(
      .TERMS          (1),
      .MULTIPLIER_W   (DIFF_W),
      .MULTIPLICAND_W (FORCE_W),
      .PRODUCT_W      (29)
    ) u_mult (
      .clk          (stage_clk[11]),
      .multiplier   (s11_vector[c]),
      .multiplicand (s11_h),
      .addend       (29'(round_bias(8, 4'd0, s11_h[FORCE_W-1] ^ s11_vector[c][DIFF_W-1]))),
      .product      (bond_product[c])
    );
  end

  // Form v = w - rnd(cos u, 14), with u = ua and w = ub first, then swapped
  logic [23:0]      cos_codes;
  unit_t            angle_u;
  unit_t            angle_w;
  logic [2:0][30:0] v_product;
  logic [15:0]      s12_m;
  logic [3:0]       s12_e;

  assign angle_u = stage_second[11] ? angle_ub : angle_ua;
  assign angle_w = stage_second[11] ? angle_ua : angle_ub;

  biu_booth_encode #(
    .WIDTH (16)
  ) u_cos_encode (
    .value  (angle_cos),
    .negate (1'b1),
    .codes  (cos_codes)
  );

  // Add w * 2^14 and the rounding bias of -cos u, so that the product is (w - rnd(cos u, 14)) * 2^14
  for (genvar c = 0; c < 3; c++) begin : perpendicular
    logic negative;

    assign negative = angle_cos[15] ^ angle_u[c][15];

    biu_booth_mult #(
      .TERMS          (1),
      .DIGITS         (8),
      .MULTIPLICAND_W (16),
      .PRODUCT_W      (31)
    ) u_mult (
      .clk          (stage_clk[11]),
      .codes        (cos_codes),
      .multiplicand (angle_u[c]),
      .addend       ({angle_w[c][15], angle_w[c], negative ? 14'h2000 : 14'h1fff}),
      .product      (v_product[c])
    );
  end

  always_ff @(posedge stage_clk[11]) begin
    s12_m <= stage_second[11] ? angle_mb : angle_ma;
    s12_e <= stage_second[11] ? angle_e_b : angle_e_a;
  end

  // Stage 12: add up the bond force and v
  force_t           s13_bond_force;
  logic [2:0][16:0] s13_v;
  logic [15:0]      s13_m;
  logic [3:0]       s13_e;

  always_ff @(posedge stage_clk[12]) begin
    for (int c = 0; c < 3; c++) begin
      s13_bond_force[c] <= bond_product[c][28:8];
      s13_v[c] <= v_product[c][30:14];
    end
    s13_m <= s12_m;
    s13_e <= s12_e;
  end

  // Stage 13: add rnd(-m v, 5 + e) to the bond force, which enters above the rounding bits
  logic [26:0]      m_codes;
  logic [2:0][36:0] force_product;
  logic [3:0]       s14_e;

  biu_booth_encode #(
    .WIDTH (18)
  ) u_m_encode (
    .value  ({2'b00, s13_m}),
    .negate (1'b1),
    .codes  (m_codes)
  );

  for (genvar c = 0; c < 3; c++) begin : total
    logic [36:0] addend;

    assign addend = ((37'(s13_bond_force[c]) << 5) << s13_e) | round_bias(5, s13_e, !s13_v[c][16]);

    biu_booth_mult #(
      .TERMS          (1),
      .DIGITS         (9),
      .MULTIPLICAND_W (17),
      .PRODUCT_W      (37)
    ) u_mult (
      .clk          (stage_clk[13]),
      .codes        (m_codes),
      .multiplicand (s13_v[c]),
      .addend       (addend),
      .product      (force_product[c])
    );
  end

  always_ff @(posedge stage_clk[13]) begin
    s14_e <= s13_e;
  end

  // Stage 14: shift out F_i in the first cycle and F_k in the second
  force_t s15_force;

  always_ff @(posedge stage_clk[14]) begin
    for (int c = 0; c < 3; c++) begin
      s15_force[c] <= FORCE_W'((force_product[c] >> 5) >> s14_e);
    end
  end

  // Stage 15: write the force into the queue entry of its word.
  // A word takes its entry on input, so the indices need not travel with the pipeline.
  logic                                 write_i;
  logic                                 write_k;
  logic [DEPTH-1:0]                     alloc_ptr;
  logic [DEPTH-1:0]                     done_ptr;
  logic [DEPTH-1:0]                     read_ptr;
  logic [DEPTH-1:0]                     entry_busy;
  logic [DEPTH-1:0]                     entry_done;
  head_t                                in_head;
  logic [DEPTH-1:0][$bits(head_t)-1:0]  head_select;
  logic [DEPTH-1:0][$bits(force_t)-1:0] force_i_select;
  logic [DEPTH-1:0][$bits(force_t)-1:0] force_k_select;

  assign write_i = stage_valid[15] && !stage_second[15];
  assign write_k = stage_valid[15] && stage_second[15];

  assign in_head = '{
    valid_k: in_item_b.used, k: word.k,
    valid_j: in_item_a.used || in_item_b.used, j: word.j,
    valid_i: in_item_a.used, i: word.i
  };

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic   head_clk;
    logic   force_i_clk;
    logic   force_k_clk;
    head_t  head;
    force_t force_i;
    force_t force_k;

    biu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((in_valid && alloc_ptr[e]) || reset),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    biu_clock_gate u_force_i_gate (
      .clk         (clk),
      .enable      ((write_i && done_ptr[e]) || reset),
      .test_enable (scan_en),
      .gated_clk   (force_i_clk)
    );

    biu_clock_gate u_force_k_gate (
      .clk         (clk),
      .enable      ((write_k && done_ptr[e]) || reset),
      .test_enable (scan_en),
      .gated_clk   (force_k_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= in_head;
    end

    always_ff @(posedge force_i_clk) begin
      force_i <= s15_force;
    end

    always_ff @(posedge force_k_clk) begin
      force_k <= s15_force;
    end

    assign head_select[e] = read_ptr[e] ? head : '0;
    assign force_i_select[e] = read_ptr[e] ? force_i : '0;
    assign force_k_select[e] = read_ptr[e] ? force_k : '0;
  end

  // Read the entry under the one-hot read pointer
  head_t  head_word;
  force_t head_force_i;
  force_t head_force_j;
  force_t head_force_k;

  always_comb begin
    logic [$bits(head_t)-1:0]  head_bits;
    logic [$bits(force_t)-1:0] force_i_bits;
    logic [$bits(force_t)-1:0] force_k_bits;
    head_bits = '0;
    force_i_bits = '0;
    force_k_bits = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_bits = head_bits | head_select[e];
      force_i_bits = force_i_bits | force_i_select[e];
      force_k_bits = force_k_bits | force_k_select[e];
    end
    head_word = head_bits;
    head_force_i = force_i_bits;
    head_force_k = force_k_bits;
  end

  // Form F_j = ~F_i + ~F_k + 2 with one carry-propagate add, which saves a third force field per entry
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [FORCE_W-1:0] x;
      logic [FORCE_W-1:0] y;
      logic [FORCE_W-1:0] half_sum;
      logic [FORCE_W-1:0] half_carry;
      x = ~head_force_i[c];
      y = ~head_force_k[c];
      half_sum = x ^ y ^ FORCE_W'(2);
      half_carry = ((x & y) | ((x | y) & FORCE_W'(2))) << 1;
      head_force_j[c] = half_sum + half_carry;
    end
  end

  // Move a finished head word into the output register
  logic head_done;
  logic load;
  logic output_clk;

  assign head_done = |(read_ptr & entry_done);
  assign load = head_done && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  biu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load || reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= '{valid: head_word.valid_i, index: head_word.i, z: head_force_i[2], y: head_force_i[1], x: head_force_i[0]};
    out_j <= '{valid: head_word.valid_j, index: head_word.j, z: head_force_j[2], y: head_force_j[1], x: head_force_j[0]};
    out_k <= '{valid: head_word.valid_k, index: head_word.k, z: head_force_k[2], y: head_force_k[1], x: head_force_k[0]};
  end

  // Step the one-hot pointers of the queue
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= DEPTH'(1);
      done_ptr <= DEPTH'(1);
      read_ptr <= DEPTH'(1);
      entry_busy <= '0;
      entry_done <= '0;
    end else begin
      if (in_valid) begin
        alloc_ptr <= {alloc_ptr[DEPTH-2:0], alloc_ptr[DEPTH-1]};
      end
      if (write_k) begin
        done_ptr <= {done_ptr[DEPTH-2:0], done_ptr[DEPTH-1]};
      end
      if (load) begin
        read_ptr <= {read_ptr[DEPTH-2:0], read_ptr[DEPTH-1]};
      end
      entry_busy <= (entry_busy | (in_valid ? alloc_ptr : '0)) & ~(load ? read_ptr : '0);
      entry_done <= (entry_done | (write_k ? done_ptr : '0)) & ~(load ? read_ptr : '0);
    end
  end

  assign busy = |entry_busy || out_valid;

endmodule
