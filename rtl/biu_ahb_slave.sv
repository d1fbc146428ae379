// AHB-Lite configuration slave

module biu_ahb_slave (
  input  logic        clk,
  input  logic        reset,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        req_valid,
  output logic        req_write,
  output logic        req_illegal,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        link_up,
  input  logic        core_in_reset,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4249_5501;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0100;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  logic [1:0]  state;
  logic [11:0] addr_q;
  logic        write_q;
  logic        illegal_q;
  logic        status_read_q;

  logic        address_phase;
  logic        legal;
  logic        hit_id;
  logic        hit_status;
  logic        hit_word_count;
  logic        hit_bond;
  logic        hit_angle;
  logic        hit_table;
  logic        core_target;
  logic        forward_illegal;
  logic        id_read;
  logic        status_read;
  logic        to_core;
  logic        abandon;

  // Decode the address phase
  assign address_phase = (state == IDLE) && ahb_hready && ahb_hsel && ahb_htrans[1];
  assign legal = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign hit_id = (ahb_haddr[15:2] == 14'h0000);
  assign hit_status = (ahb_haddr[15:2] == 14'h0001);
  assign hit_word_count = (ahb_haddr[15:2] == 14'h0002);
  assign hit_bond = (ahb_haddr[15:6] == 10'h004);
  assign hit_angle = (ahb_haddr[15:6] == 10'h008);
  assign hit_table = (ahb_haddr[15:11] == 5'h02) || (ahb_haddr[15:11] == 5'h04);
  assign core_target = hit_status || hit_word_count || hit_bond || hit_angle || hit_table;
  assign id_read = legal && hit_id && !ahb_hwrite;
  assign status_read = legal && hit_status && !ahb_hwrite;

  // Send a bad table write across as well, because it must empty the staging register
  assign forward_illegal = !legal && hit_table && ahb_hwrite;
  assign to_core = ((legal && core_target) || forward_illegal) && !core_in_reset;

  // Launch once the crossing is linked, and give up when the core goes into reset
  assign abandon = ((state == START) || (state == WAIT)) && core_in_reset;
  assign req_valid = (state == START) && link_up && !core_in_reset;
  assign req_write = write_q;
  assign req_illegal = illegal_q;
  assign req_addr = addr_q;
  assign req_wdata = ahb_hwdata;

  // Hold the accepted address
  always_ff @(posedge clk) begin
    if (address_phase) begin
      addr_q <= ahb_haddr[13:2];
      write_q <= ahb_hwrite;
      illegal_q <= !legal;
      status_read_q <= status_read;
    end
  end

  // Sequence the data phase
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            if (id_read) begin
              ahb_hrdata <= ID_VALUE;
            end else if (status_read && core_in_reset) begin
              ahb_hrdata <= STATUS_IN_RESET;
            end else if (to_core) begin
              state <= START;
              ahb_hreadyout <= 1'b0;
            end else begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end
          end
        end

        START, WAIT: begin
          if (abandon && status_read_q) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= STATUS_IN_RESET;
          end else if (abandon) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (req_valid) begin
            state <= WAIT;
          end else if ((state == WAIT) && rsp_valid && rsp_error) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if ((state == WAIT) && rsp_valid) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            if (!write_q) begin
              ahb_hrdata <= rsp_rdata;
            end
          end
        end

        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
