// Bank input while idle

module bank_idle_input
  import biu_pkg::*;
(
  input logic                       clk,
  input logic                       reset,
  input logic                       scan_en,
  input logic                       in_valid,
  input logic [1:0][5:0]            in_entry,
  input logic [1:0][3*FORCE_W-1:0]  in_value,
  input logic                       drain_req,
  input logic [5:0]                 drain_entry,
  input logic [63:0]                rf_rdata
);

  logic [1:0][3*FORCE_W-1:0] drain_data;
  logic [1:0]                rf_ren;
  logic [1:0][5:0]           rf_raddr;
  logic [1:0]                rf_wen;
  logic [1:0][5:0]           rf_waddr;
  logic [1:0][63:0]          rf_wdata;
  logic [1:0]                clear_done;
  logic [1:0]                busy;

  // Both copies read one free rf_rdata. They drive the macro alike, so this covers any contents.
  for (genvar n = 0; n < 2; n++) begin : g_copy
    biu_acc_bank u_bank (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .in_valid    (in_valid),
      .in_entry    (in_entry[n]),
      .in_value    (in_value[n]),
      .drain_req   (drain_req),
      .drain_entry (drain_entry),
      .drain_data  (drain_data[n]),
      .rf_ren      (rf_ren[n]),
      .rf_raddr    (rf_raddr[n]),
      .rf_rdata    (rf_rdata),
      .rf_wen      (rf_wen[n]),
      .rf_waddr    (rf_waddr[n]),
      .rf_wdata    (rf_wdata[n]),
      .clear_done  (clear_done[n]),
      .busy        (busy[n])
    );
  end

  // Hold scan_en low and give both copies the same update only while in_valid is high
  always_comb begin
    assume (!scan_en);
    assume (!in_valid || (in_entry[0] == in_entry[1] && in_value[0] == in_value[1]));
  end

  // Compare the state, counting the update value only where an update is held
  always_comb begin
    assert (g_copy[0].u_bank.read_valid == g_copy[1].u_bank.read_valid);
    assert (g_copy[0].u_bank.read_drain == g_copy[1].u_bank.read_drain);
    assert (g_copy[0].u_bank.read_entry == g_copy[1].u_bank.read_entry);
    assert (!g_copy[0].u_bank.read_valid || g_copy[0].u_bank.read_drain
            || g_copy[0].u_bank.read_value == g_copy[1].u_bank.read_value);
    assert (g_copy[0].u_bank.wait_valid == g_copy[1].u_bank.wait_valid);
    assert (g_copy[0].u_bank.wait_drain == g_copy[1].u_bank.wait_drain);
    assert (g_copy[0].u_bank.wait_entry == g_copy[1].u_bank.wait_entry);
    assert (!g_copy[0].u_bank.wait_valid || g_copy[0].u_bank.wait_drain
            || g_copy[0].u_bank.wait_value == g_copy[1].u_bank.wait_value);
    assert (g_copy[0].u_bank.add_valid == g_copy[1].u_bank.add_valid);
    assert (g_copy[0].u_bank.add_keep == g_copy[1].u_bank.add_keep);
    assert (g_copy[0].u_bank.add_entry == g_copy[1].u_bank.add_entry);
    assert (!g_copy[0].u_bank.add_keep || g_copy[0].u_bank.add_value_q == g_copy[1].u_bank.add_value_q);
    assert (g_copy[0].u_bank.add_base == g_copy[1].u_bank.add_base);
    assert (g_copy[0].u_bank.add_forward == g_copy[1].u_bank.add_forward);
    assert (g_copy[0].u_bank.write_valid == g_copy[1].u_bank.write_valid);
    assert (g_copy[0].u_bank.write_entry == g_copy[1].u_bank.write_entry);
    assert (g_copy[0].u_bank.write_value == g_copy[1].u_bank.write_value);
    assert (g_copy[0].u_bank.written_valid == g_copy[1].u_bank.written_valid);
    assert (g_copy[0].u_bank.written_entry == g_copy[1].u_bank.written_entry);
    assert (g_copy[0].u_bank.written_value == g_copy[1].u_bank.written_value);
    assert (g_copy[0].u_bank.clearing == g_copy[1].u_bank.clearing);
    assert (g_copy[0].u_bank.clear_entry == g_copy[1].u_bank.clear_entry);
  end

  // Compare the outputs
  always_comb begin
    assert (drain_data[0] == drain_data[1]);
    assert (rf_ren[0] == rf_ren[1]);
    assert (rf_raddr[0] == rf_raddr[1]);
    assert (rf_wen[0] == rf_wen[1]);
    assert (rf_waddr[0] == rf_waddr[1]);
    assert (rf_wdata[0] == rf_wdata[1]);
    assert (clear_done[0] == clear_done[1]);
    assert (busy[0] == busy[1]);
  end

endmodule
