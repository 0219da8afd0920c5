// The history with its clock gate, for the proof that filter_wake follows port_a_write
module filter_wake_proof
  import bpc_pkg::*;
(
  input  logic clk,
  input  logic clk_memory,
  input  logic rst_n,
  input  logic scan_en,
  input  logic history_write,
  input  logic [3:0] history_bunch,
  input  logic [SAMPLE_WIDTH-1:0] history_sample,
  input  logic phase_loop_enable,
  input  logic [15:0] bunch_enable,
  input  logic bist_active,
  input  logic reg_access_seen,
  input  logic filter_read,
  input  logic [8:0] filter_address0,
  input  logic [8:0] filter_address1,
  input  logic filter_next_free,
  input  logic filter_start_read,
  input  logic [8:0] filter_start_address0,
  input  logic [8:0] filter_start_address1,
  input  logic [8:0] filter_continue_address0,
  input  logic [8:0] filter_continue_address1,
  output logic [31:0] filter_data0,
  output logic [31:0] filter_data1,
  output logic filter_request,
  output logic filter_wake,
  output logic [3:0] filter_bunch,
  output logic [5:0] filter_slot,
  output logic [6:0] filter_count,
  input  logic tbl_req,
  input  logic tbl_write,
  input  logic [3:0] tbl_target,
  input  logic [9:0] tbl_addr,
  output logic history_tbl_ack,
  output logic [63:0] history_tbl_rdata,
  input  logic mbist_hold,
  input  logic mbist_enable,
  input  logic mbist_men,
  input  logic mbist_wen,
  input  logic mbist_ren,
  input  logic [8:0] mbist_addr,
  input  logic mbist_data,
  input  logic mbist_port_b,
  input  logic mbist_check,
  input  logic mbist_expect,
  output logic [1:0] mbist_fail,
  output logic history_clock_enable,
  output logic memory_clock_enable,
  output logic ok
);

  logic clk_hist;

  bpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (history_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_hist)
  );

  bpc_history u_history (.*);

  assign ok = filter_wake == filter_request;

endmodule

// Latch-based gate cell as the kit describes it
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
