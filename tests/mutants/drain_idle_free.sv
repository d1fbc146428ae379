// Free models for drain_idle.sv
//
// Each model keeps the ports of the module it stands for and leaves its
// outputs undriven; the proof's script (setundef -undriven -anyseq) makes
// every undriven net take any value in any cycle. The SRAM macros, the
// configuration crossing and registers, the position intake and the drain
// unit are modelled so.

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
endmodule

module biu_config_cdc (
  input  logic        fab_clk,
  input  logic        fab_reset,
  input  logic        fab_req_valid,
  input  logic        fab_req_write,
  input  logic        fab_req_illegal,
  input  logic [11:0] fab_req_addr,
  input  logic [31:0] fab_req_wdata,
  output logic        fab_link_up,
  output logic        fab_core_reset,
  output logic        fab_rsp_valid,
  output logic        fab_rsp_error,
  output logic [31:0] fab_rsp_rdata,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        core_link_down,
  output logic        core_req_valid,
  output logic        core_req_write,
  output logic        core_req_illegal,
  output logic [11:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic        core_rsp_valid,
  input  logic        core_rsp_error,
  input  logic [31:0] core_rsp_rdata
);
endmodule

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
endmodule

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
endmodule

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
endmodule
