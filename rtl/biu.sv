// Bonded-chain interaction unit

module biu
  import biu_pkg::*;
#(
  // Number of bonded lanes, 1 or 2
  parameter int BONDED_LANES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         ahb_hresetn,

  input  logic         pos_valid,
  input  logic [7:0]   pos_index,
  input  logic [63:0]  pos_data,
  input  logic         pos_last,
  output logic         pos_ready,

  input  logic         pair_valid,
  input  logic [7:0]   pair_first,
  input  logic [7:0]   pair_second0,
  input  logic [7:0]   pair_second1,
  input  logic [47:0]  pair_force0,
  input  logic [47:0]  pair_force1,
  input  logic [1:0]   pair_mask,
  input  logic         pair_last,
  output logic         pair_ready,

  output logic         force_valid,
  output logic [7:0]   force_index,
  output logic [63:0]  force_data,
  output logic         force_last,
  input  logic         force_ready,

  input  logic [255:0] ring_in,
  output logic [255:0] ring_out,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic reset;
  logic fab_reset;

  // Step control
  logic pos_last_xfer;
  logic walk_done;
  logic pair_done;
  logic updates_idle;
  logic force_last_xfer;
  logic clear_done;
  logic load_open;
  logic loaded;
  logic compute_start;
  logic computing;
  logic drain_start;
  logic draining;

  // Position copies
  logic                  intake_we;
  logic [7:0]            intake_addr;
  logic [63:0]           intake_wdata;
  logic                  copy_re;
  logic [7:0]            copy_raddr_a;
  logic [7:0]            copy_raddr_b;
  logic [7:0]            copy_raddr_c;
  logic                  copy_ce;
  logic [7:0]            copy_addr_a;
  logic [7:0]            copy_addr_b;
  logic [7:0]            copy_addr_c;
  logic [63:0]           copy_rdata_a;
  logic [63:0]           copy_rdata_b;
  logic [63:0]           copy_rdata_c;

  // Topology table
  logic                  walk_re;
  logic [7:0]            walk_addr;
  logic                  config_topo_req;
  logic                  config_topo_we;
  logic [7:0]            config_topo_addr;
  logic [63:0]           config_topo_wdata;
  logic                  topo_ce;
  logic                  topo_we;
  logic [7:0]            topo_addr;
  logic [63:0]           topo_rdata;

  // Exclusion list
  logic                  check_re;
  logic [7:0]            check_addr;
  logic                  config_excl_req;
  logic                  config_excl_we;
  logic [7:0]            config_excl_addr;
  logic [63:0]           config_excl_wdata;
  logic                  excl_ce;
  logic                  excl_we;
  logic [7:0]            excl_addr;
  logic [63:0]           excl_rdata;

  // Bonded lanes
  logic [8:0]                        word_count;
  logic [TYPES-1:0][3*K_DIGITS-1:0]  bond_k;
  logic [TYPES-1:0][3*R0_DIGITS-1:0] bond_r0;
  logic [TYPES-1:0][3*K_DIGITS-1:0]  angle_kt;
  logic [BONDED_LANES-1:0]           lane_in_valid;
  logic [63:0]                       lane_word;
  logic [3*POS_W-1:0]                lane_pos_i;
  logic [3*POS_W-1:0]                lane_pos_j;
  logic [3*POS_W-1:0]                lane_pos_k;
  logic [BONDED_LANES-1:0]           lane_out_valid;
  update_t [BONDED_LANES-1:0]        lane_out_i;
  update_t [BONDED_LANES-1:0]        lane_out_j;
  update_t [BONDED_LANES-1:0]        lane_out_k;
  logic [BONDED_LANES-1:0]           lane_out_ready;
  logic [BONDED_LANES-1:0]           lane_taken;
  logic [BONDED_LANES-1:0]           lane_flag_overflow;
  logic [BONDED_LANES-1:0]           lane_flag_zero;
  logic [BONDED_LANES-1:0]           lane_busy;
  logic                              flag_overflow;
  logic                              flag_zero;

  // Pair intake
  logic    pair_busy;
  logic    beat_valid;
  update_t beat_first;
  update_t beat_second0;
  update_t beat_second1;
  logic    beat_ready;

  // Crossbar and banks
  logic                              xbar_busy;
  logic [BANKS-1:0]                  bank_valid;
  logic [BANKS-1:0][5:0]             bank_entry;
  logic [BANKS-1:0][3*FORCE_W-1:0]   bank_value;
  logic [BANKS-1:0]                  bank_busy;
  logic [BANKS-1:0]                  bank_clear_done;
  logic [BANKS-1:0]                  drain_req;
  logic [5:0]                        drain_entry;
  logic [BANKS-1:0][3*FORCE_W-1:0]   drain_data;
  logic [BANKS-1:0]                  rf_ren;
  logic [BANKS-1:0][5:0]             rf_raddr;
  logic [BANKS-1:0][63:0]            rf_rdata;
  logic [BANKS-1:0]                  rf_wen;
  logic [BANKS-1:0][5:0]             rf_waddr;
  logic [BANKS-1:0][63:0]            rf_wdata;

  // Configuration path
  logic        fab_req_valid;
  logic        fab_req_write;
  logic        fab_req_illegal;
  logic [11:0] fab_req_addr;
  logic [31:0] fab_req_wdata;
  logic        fab_link_up;
  logic        fab_core_reset;
  logic        fab_rsp_valid;
  logic        fab_rsp_error;
  logic [31:0] fab_rsp_rdata;
  logic        core_link_down;
  logic        core_req_valid;
  logic        core_req_write;
  logic        core_req_illegal;
  logic [11:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_rsp_valid;
  logic        core_rsp_error;
  logic [31:0] core_rsp_rdata;

  // Synchronize the core reset
  biu_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  assign reset = !core_rst_n_sync;

  // Use the fabric reset directly, because AHB-Lite releases it on the clock
  assign fab_reset = !ahb_hresetn;

  // Tie off the scan outputs, which are stitched after placement
  assign scan_out = '0;

  // Halo ring
  biu_halo_ring u_halo_ring (
    .clk      (core_clk),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  // Step control
  assign updates_idle = !(|lane_busy) && !pair_busy && !xbar_busy && !(|bank_busy);
  assign clear_done = &bank_clear_done;

  biu_step_ctrl u_step_ctrl (
    .clk             (core_clk),
    .reset           (reset),
    .pos_last_xfer   (pos_last_xfer),
    .walk_done       (walk_done),
    .pair_done       (pair_done),
    .updates_idle    (updates_idle),
    .force_last_xfer (force_last_xfer),
    .clear_done      (clear_done),
    .load_open       (load_open),
    .loaded          (loaded),
    .compute_start   (compute_start),
    .computing       (computing),
    .drain_start     (drain_start),
    .draining        (draining)
  );

  // Position intake
  biu_pos_intake u_pos_intake (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .load_open     (load_open),
    .pos_last_xfer (pos_last_xfer),
    .pos_valid     (pos_valid),
    .pos_index     (pos_index),
    .pos_data      (pos_data),
    .pos_last      (pos_last),
    .pos_ready     (pos_ready),
    .copy_we       (intake_we),
    .copy_addr     (intake_addr),
    .copy_wdata    (intake_wdata)
  );

  // Position copies, written during load and read during compute
  assign copy_ce = intake_we || copy_re;
  assign copy_addr_a = intake_we ? intake_addr : copy_raddr_a;
  assign copy_addr_b = intake_we ? intake_addr : copy_raddr_b;
  assign copy_addr_c = intake_we ? intake_addr : copy_raddr_c;

  biu_sram_sp u_pos_copy_a (
    .clk   (core_clk),
    .ce    (copy_ce),
    .we    (intake_we),
    .addr  (copy_addr_a),
    .wdata (intake_wdata),
    .rdata (copy_rdata_a)
  );

  biu_sram_sp u_pos_copy_b (
    .clk   (core_clk),
    .ce    (copy_ce),
    .we    (intake_we),
    .addr  (copy_addr_b),
    .wdata (intake_wdata),
    .rdata (copy_rdata_b)
  );

  biu_sram_sp u_pos_copy_c (
    .clk   (core_clk),
    .ce    (copy_ce),
    .we    (intake_we),
    .addr  (copy_addr_c),
    .wdata (intake_wdata),
    .rdata (copy_rdata_c)
  );

  // Topology table, owned by the configuration outside compute
  assign topo_ce = computing ? walk_re : config_topo_req;
  assign topo_we = !computing && config_topo_we;
  assign topo_addr = computing ? walk_addr : config_topo_addr;

  biu_sram_sp u_topo_table (
    .clk   (core_clk),
    .ce    (topo_ce),
    .we    (topo_we),
    .addr  (topo_addr),
    .wdata (config_topo_wdata),
    .rdata (topo_rdata)
  );

  // Topology streamer
  biu_topo_streamer #(
    .BONDED_LANES (BONDED_LANES)
  ) u_topo_streamer (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .word_count    (word_count),
    .walk_done     (walk_done),
    .topo_re       (walk_re),
    .topo_addr     (walk_addr),
    .topo_rdata    (topo_rdata),
    .copy_re       (copy_re),
    .copy_addr_a   (copy_raddr_a),
    .copy_addr_b   (copy_raddr_b),
    .copy_addr_c   (copy_raddr_c),
    .copy_rdata_a  (copy_rdata_a[3*POS_W-1:0]),
    .copy_rdata_b  (copy_rdata_b[3*POS_W-1:0]),
    .copy_rdata_c  (copy_rdata_c[3*POS_W-1:0]),
    .lane_valid    (lane_in_valid),
    .lane_word     (lane_word),
    .lane_pos_i    (lane_pos_i),
    .lane_pos_j    (lane_pos_j),
    .lane_pos_k    (lane_pos_k),
    .lane_taken    (lane_taken)
  );

  // Bonded lanes
  for (genvar lane = 0; lane < BONDED_LANES; lane++) begin : g_lane
    biu_bond_lane u_bond_lane (
      .clk           (core_clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .bond_k        (bond_k),
      .bond_r0       (bond_r0),
      .angle_kt      (angle_kt),
      .in_valid      (lane_in_valid[lane]),
      .in_word       (lane_word),
      .in_pos_i      (lane_pos_i),
      .in_pos_j      (lane_pos_j),
      .in_pos_k      (lane_pos_k),
      .out_valid     (lane_out_valid[lane]),
      .out_i         (lane_out_i[lane]),
      .out_j         (lane_out_j[lane]),
      .out_k         (lane_out_k[lane]),
      .out_ready     (lane_out_ready[lane]),
      .flag_overflow (lane_flag_overflow[lane]),
      .flag_zero     (lane_flag_zero[lane]),
      .busy          (lane_busy[lane])
    );
  end

  // Return a credit for every word that leaves a lane
  assign lane_taken = lane_out_valid & lane_out_ready;

  assign flag_overflow = |lane_flag_overflow;
  assign flag_zero = |lane_flag_zero;

  // Exclusion list, owned by the configuration outside compute
  assign excl_ce = computing ? check_re : config_excl_req;
  assign excl_we = !computing && config_excl_we;
  assign excl_addr = computing ? check_addr : config_excl_addr;

  biu_sram_sp u_excl_list (
    .clk   (core_clk),
    .ce    (excl_ce),
    .we    (excl_we),
    .addr  (excl_addr),
    .wdata (config_excl_wdata),
    .rdata (excl_rdata)
  );

  // Pair intake
  biu_pair_intake u_pair_intake (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .computing     (computing),
    .pair_done     (pair_done),
    .busy          (pair_busy),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_second0  (pair_second0),
    .pair_second1  (pair_second1),
    .pair_force0   (pair_force0),
    .pair_force1   (pair_force1),
    .pair_mask     (pair_mask),
    .pair_last     (pair_last),
    .pair_ready    (pair_ready),
    .excl_re       (check_re),
    .excl_addr     (check_addr),
    .excl_rdata    (excl_rdata),
    .out_valid     (beat_valid),
    .out_first     (beat_first),
    .out_second0   (beat_second0),
    .out_second1   (beat_second1),
    .out_ready     (beat_ready)
  );

  // Scatter crossbar
  biu_scatter_xbar #(
    .BONDED_LANES (BONDED_LANES)
  ) u_scatter_xbar (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .compute_start (compute_start),
    .lane_valid    (lane_out_valid),
    .lane_i        (lane_out_i),
    .lane_j        (lane_out_j),
    .lane_k        (lane_out_k),
    .lane_ready    (lane_out_ready),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_second0  (beat_second0),
    .beat_second1  (beat_second1),
    .beat_ready    (beat_ready),
    .bank_valid    (bank_valid),
    .bank_entry    (bank_entry),
    .bank_value    (bank_value),
    .busy          (xbar_busy)
  );

  // Accumulator banks
  biu_acc_bank u_bank0 (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (bank_valid[0]),
    .in_entry    (bank_entry[0]),
    .in_value    (bank_value[0]),
    .drain_req   (drain_req[0]),
    .drain_entry (drain_entry),
    .drain_data  (drain_data[0]),
    .rf_ren      (rf_ren[0]),
    .rf_raddr    (rf_raddr[0]),
    .rf_rdata    (rf_rdata[0]),
    .rf_wen      (rf_wen[0]),
    .rf_waddr    (rf_waddr[0]),
    .rf_wdata    (rf_wdata[0]),
    .clear_done  (bank_clear_done[0]),
    .busy        (bank_busy[0])
  );

  biu_regfile u_acc_bank0 (
    .clk   (core_clk),
    .ren   (rf_ren[0]),
    .raddr (rf_raddr[0]),
    .rdata (rf_rdata[0]),
    .wen   (rf_wen[0]),
    .waddr (rf_waddr[0]),
    .wdata (rf_wdata[0])
  );

  biu_acc_bank u_bank1 (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (bank_valid[1]),
    .in_entry    (bank_entry[1]),
    .in_value    (bank_value[1]),
    .drain_req   (drain_req[1]),
    .drain_entry (drain_entry),
    .drain_data  (drain_data[1]),
    .rf_ren      (rf_ren[1]),
    .rf_raddr    (rf_raddr[1]),
    .rf_rdata    (rf_rdata[1]),
    .rf_wen      (rf_wen[1]),
    .rf_waddr    (rf_waddr[1]),
    .rf_wdata    (rf_wdata[1]),
    .clear_done  (bank_clear_done[1]),
    .busy        (bank_busy[1])
  );

  biu_regfile u_acc_bank1 (
    .clk   (core_clk),
    .ren   (rf_ren[1]),
    .raddr (rf_raddr[1]),
    .rdata (rf_rdata[1]),
    .wen   (rf_wen[1]),
    .waddr (rf_waddr[1]),
    .wdata (rf_wdata[1])
  );

  biu_acc_bank u_bank2 (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (bank_valid[2]),
    .in_entry    (bank_entry[2]),
    .in_value    (bank_value[2]),
    .drain_req   (drain_req[2]),
    .drain_entry (drain_entry),
    .drain_data  (drain_data[2]),
    .rf_ren      (rf_ren[2]),
    .rf_raddr    (rf_raddr[2]),
    .rf_rdata    (rf_rdata[2]),
    .rf_wen      (rf_wen[2]),
    .rf_waddr    (rf_waddr[2]),
    .rf_wdata    (rf_wdata[2]),
    .clear_done  (bank_clear_done[2]),
    .busy        (bank_busy[2])
  );

  biu_regfile u_acc_bank2 (
    .clk   (core_clk),
    .ren   (rf_ren[2]),
    .raddr (rf_raddr[2]),
    .rdata (rf_rdata[2]),
    .wen   (rf_wen[2]),
    .waddr (rf_waddr[2]),
    .wdata (rf_wdata[2])
  );

  biu_acc_bank u_bank3 (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (bank_valid[3]),
    .in_entry    (bank_entry[3]),
    .in_value    (bank_value[3]),
    .drain_req   (drain_req[3]),
    .drain_entry (drain_entry),
    .drain_data  (drain_data[3]),
    .rf_ren      (rf_ren[3]),
    .rf_raddr    (rf_raddr[3]),
    .rf_rdata    (rf_rdata[3]),
    .rf_wen      (rf_wen[3]),
    .rf_waddr    (rf_waddr[3]),
    .rf_wdata    (rf_wdata[3]),
    .clear_done  (bank_clear_done[3]),
    .busy        (bank_busy[3])
  );

  biu_regfile u_acc_bank3 (
    .clk   (core_clk),
    .ren   (rf_ren[3]),
    .raddr (rf_raddr[3]),
    .rdata (rf_rdata[3]),
    .wen   (rf_wen[3]),
    .waddr (rf_waddr[3]),
    .wdata (rf_wdata[3])
  );

  // Force drain
  biu_force_drain u_force_drain (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .drain_start     (drain_start),
    .drain_req       (drain_req),
    .drain_entry     (drain_entry),
    .drain_data      (drain_data),
    .force_valid     (force_valid),
    .force_index     (force_index),
    .force_data      (force_data),
    .force_last      (force_last),
    .force_ready     (force_ready),
    .force_last_xfer (force_last_xfer),
    .busy            ()
  );

  // AHB-Lite slave on the fabric clock
  biu_ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .reset         (fab_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req_valid     (fab_req_valid),
    .req_write     (fab_req_write),
    .req_illegal   (fab_req_illegal),
    .req_addr      (fab_req_addr),
    .req_wdata     (fab_req_wdata),
    .link_up       (fab_link_up),
    .core_in_reset (fab_core_reset),
    .rsp_valid     (fab_rsp_valid),
    .rsp_error     (fab_rsp_error),
    .rsp_rdata     (fab_rsp_rdata)
  );

  // Configuration crossing
  biu_config_cdc u_config_cdc (
    .fab_clk          (fab_clk),
    .fab_reset        (fab_reset),
    .fab_req_valid    (fab_req_valid),
    .fab_req_write    (fab_req_write),
    .fab_req_illegal  (fab_req_illegal),
    .fab_req_addr     (fab_req_addr),
    .fab_req_wdata    (fab_req_wdata),
    .fab_link_up      (fab_link_up),
    .fab_core_reset   (fab_core_reset),
    .fab_rsp_valid    (fab_rsp_valid),
    .fab_rsp_error    (fab_rsp_error),
    .fab_rsp_rdata    (fab_rsp_rdata),
    .core_clk         (core_clk),
    .core_reset       (reset),
    .core_link_down   (core_link_down),
    .core_req_valid   (core_req_valid),
    .core_req_write   (core_req_write),
    .core_req_illegal (core_req_illegal),
    .core_req_addr    (core_req_addr),
    .core_req_wdata   (core_req_wdata),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_error   (core_rsp_error),
    .core_rsp_rdata   (core_rsp_rdata)
  );

  // Core-side configuration
  biu_config u_config (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .link_down     (core_link_down),
    .req_valid     (core_req_valid),
    .req_write     (core_req_write),
    .req_illegal   (core_req_illegal),
    .req_addr      (core_req_addr),
    .req_wdata     (core_req_wdata),
    .rsp_valid     (core_rsp_valid),
    .rsp_error     (core_rsp_error),
    .rsp_rdata     (core_rsp_rdata),
    .computing     (computing),
    .draining      (draining),
    .loaded        (loaded),
    .clearing      (!clear_done),
    .flag_overflow (flag_overflow),
    .flag_zero     (flag_zero),
    .word_count    (word_count),
    .bond_k        (bond_k),
    .bond_r0       (bond_r0),
    .angle_kt      (angle_kt),
    .topo_req      (config_topo_req),
    .topo_we       (config_topo_we),
    .topo_addr     (config_topo_addr),
    .topo_wdata    (config_topo_wdata),
    .topo_rdata    (topo_rdata),
    .excl_req      (config_excl_req),
    .excl_we       (config_excl_we),
    .excl_addr     (config_excl_addr),
    .excl_wdata    (config_excl_wdata),
    .excl_rdata    (excl_rdata)
  );

endmodule
