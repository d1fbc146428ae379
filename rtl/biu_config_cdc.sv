// Configuration clock-domain crossing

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

  // Reset notice states, the same in both halves
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] CLEARED = 2'd2;

  // Take a reply only once the notice has been high for this many edges of
  // its own clock, the longest round trip of a notice change at 400 MHz and
  // 1 GHz with both synchronizers resolving late. A reply left over from an
  // earlier notice has gone by then.
  localparam int FAB_NOTICE_AGE = 5;
  localparam int CORE_NOTICE_AGE = 14;

  logic [1:0]  fab_state;
  logic [1:0]  fab_state_next;
  logic        fab_notice;
  logic [FAB_NOTICE_AGE-2:0] fab_notice_age;
  logic        fab_answered;
  logic        fab_reply;
  logic        fab_req_toggle;
  logic        fab_ack_seen;
  logic        fab_hold_write;
  logic        fab_hold_illegal;
  logic [11:0] fab_hold_addr;
  logic [31:0] fab_hold_wdata;
  logic        fab_responding;
  logic        fab_clear;
  logic        fab_up;
  logic        fab_launch;
  logic        ack_toggle_fab;
  logic        core_notice_fab;
  logic        core_reply_fab;

  logic [1:0]  core_state;
  logic [1:0]  core_state_next;
  logic        core_notice;
  logic [CORE_NOTICE_AGE-2:0] core_notice_age;
  logic        core_answered;
  logic        core_reply;
  logic        core_ack_toggle;
  logic        core_req_seen;
  logic        core_take;
  logic        core_take_q;
  logic        core_capture_write;
  logic        core_capture_illegal;
  logic [11:0] core_capture_addr;
  logic [31:0] core_capture_wdata;
  logic        core_hold_error;
  logic [31:0] core_hold_rdata;
  logic        core_responding;
  logic        core_clear;
  logic        core_up;
  logic        core_answer;
  logic        req_toggle_core;
  logic        fab_notice_core;
  logic        fab_reply_core;

  // Synchronize everything that enters the core half
  biu_sync u_sync_req_toggle (
    .clk (core_clk),
    .d   (fab_req_toggle),
    .q   (req_toggle_core)
  );

  biu_sync u_sync_fab_notice (
    .clk (core_clk),
    .d   (fab_notice),
    .q   (fab_notice_core)
  );

  biu_sync u_sync_fab_reply (
    .clk (core_clk),
    .d   (fab_reply),
    .q   (fab_reply_core)
  );

  // Synchronize everything that enters the fabric half
  biu_sync u_sync_ack_toggle (
    .clk (fab_clk),
    .d   (core_ack_toggle),
    .q   (ack_toggle_fab)
  );

  biu_sync u_sync_core_notice (
    .clk (fab_clk),
    .d   (core_notice),
    .q   (core_notice_fab)
  );

  biu_sync u_sync_core_reply (
    .clk (fab_clk),
    .d   (core_reply),
    .q   (core_reply_fab)
  );

  // Take the core reply only to a notice that has been high long enough
  assign fab_answered = fab_notice && (&fab_notice_age) && core_reply_fab;

  // Step the fabric reset notice, restarting it on every reset edge
  always_comb begin
    fab_state_next = fab_state;
    if (fab_reset) begin
      fab_state_next = fab_answered ? CLEARED : REQUEST;
    end else begin
      case (fab_state)
        REQUEST: begin
          if (fab_answered) begin
            fab_state_next = CLEARED;
          end
        end
        CLEARED: begin
          fab_state_next = IDLE;
        end
        default: begin
          fab_state_next = IDLE;
        end
      endcase
    end
  end

  // Set the notice from the reset and the present state alone, so that it is
  // known from the first reset edge even when the state is not.
  always_ff @(posedge fab_clk) begin
    fab_state <= fab_state_next;
    fab_notice <= fab_reset || (fab_state == REQUEST);
    fab_notice_age <= {fab_notice_age[FAB_NOTICE_AGE-3:0], fab_notice};
    fab_reply <= core_notice_fab;
  end

  // Clear the fabric toggles only once the core half is known to be held
  assign fab_responding = core_notice_fab || fab_reply;
  assign fab_clear = fab_responding || ((fab_state == REQUEST) && fab_answered);
  assign fab_up = (fab_state == IDLE) && !fab_responding && !fab_reset;
  assign fab_launch = fab_req_valid && fab_up;
  assign fab_link_up = fab_up;
  assign fab_core_reset = fab_responding;

  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      fab_req_toggle <= 1'b0;
      fab_ack_seen <= 1'b0;
    end else begin
      if (fab_launch) begin
        fab_req_toggle <= !fab_req_toggle;
      end
      if (fab_rsp_valid) begin
        fab_ack_seen <= ack_toggle_fab;
      end
    end
  end

  // Load the request payload with the toggle, never under reset
  always_ff @(posedge fab_clk) begin
    if (fab_launch) begin
      fab_hold_write <= fab_req_write;
      fab_hold_illegal <= fab_req_illegal;
      fab_hold_addr <= fab_req_addr;
      fab_hold_wdata <= fab_req_wdata;
    end
  end

  // Take the response two edges after its toggle, when the held data is settled
  assign fab_rsp_valid = fab_up && (ack_toggle_fab != fab_ack_seen);
  assign fab_rsp_error = core_hold_error;
  assign fab_rsp_rdata = core_hold_rdata;

  // Take the fabric reply only to a notice that has been high long enough
  assign core_answered = core_notice && (&core_notice_age) && fab_reply_core;

  // Step the core reset notice, restarting it on every reset edge
  always_comb begin
    core_state_next = core_state;
    if (core_reset) begin
      core_state_next = core_answered ? CLEARED : REQUEST;
    end else begin
      case (core_state)
        REQUEST: begin
          if (core_answered) begin
            core_state_next = CLEARED;
          end
        end
        CLEARED: begin
          core_state_next = IDLE;
        end
        default: begin
          core_state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    core_state <= core_state_next;
    core_notice <= core_reset || (core_state == REQUEST);
    core_notice_age <= {core_notice_age[CORE_NOTICE_AGE-3:0], core_notice};
    core_reply <= fab_notice_core;
  end

  // Clear the core toggles only once the fabric half is known to be held
  assign core_responding = fab_notice_core || core_reply;
  assign core_clear = core_responding || ((core_state == REQUEST) && core_answered);
  assign core_up = (core_state == IDLE) && !core_responding && !core_reset;
  assign core_take = core_up && (req_toggle_core != core_req_seen);
  assign core_answer = core_rsp_valid && core_up;
  assign core_link_down = !core_up;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      core_ack_toggle <= 1'b0;
      core_req_seen <= 1'b0;
    end else begin
      if (core_take) begin
        core_req_seen <= req_toggle_core;
      end
      if (core_answer) begin
        core_ack_toggle <= !core_ack_toggle;
      end
    end
  end

  // Capture the request payload two edges after its toggle
  always_ff @(posedge core_clk) begin
    core_take_q <= core_take;
    if (core_take) begin
      core_capture_write <= fab_hold_write;
      core_capture_illegal <= fab_hold_illegal;
      core_capture_addr <= fab_hold_addr;
      core_capture_wdata <= fab_hold_wdata;
    end
  end

  assign core_req_valid = core_take_q && core_up;
  assign core_req_write = core_capture_write;
  assign core_req_illegal = core_capture_illegal;
  assign core_req_addr = core_capture_addr;
  assign core_req_wdata = core_capture_wdata;

  // Load the response payload with the toggle, never under reset
  always_ff @(posedge core_clk) begin
    if (core_answer) begin
      core_hold_error <= core_rsp_error;
      core_hold_rdata <= core_rsp_rdata;
    end
  end

endmodule
