// DDS channel: a 48-bit phase accumulator, stepped by the channel's own
// frequency register, addresses a quarter-wave sine table, and the sample is
// unfolded into its quadrant and registered as the offset binary DAC word.
// The table is read every cycle while the channel runs, so link accesses to
// it are served only while the channel is stopped.

module bpc_dds #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        run,
  input  logic [47:0] freq,
  input  logic        frequency_update,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [3:0]  tbl_target,
  input  logic [9:0]  tbl_addr,
  input  logic [63:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [63:0] tbl_rdata,

  input  logic        mbist_hold,
  input  logic        mbist_enable,
  input  logic        mbist_men,
  input  logic        mbist_wen,
  input  logic        mbist_ren,
  input  logic [8:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_port_b,
  input  logic        mbist_check,
  input  logic        mbist_expect,
  output logic        mbist_fail,

  output logic [13:0] dac_data
);

  localparam logic [3:0] TARGET = 4'(8 + INDEX);
  localparam logic [13:0] MID_SCALE = 14'd8192;

  logic        frequency_clk;
  logic [47:0] frequency;
  logic [47:0] phase;
  logic [8:0]  phase_address;

  logic        link_request;
  logic        link_wanted;
  logic        link_issued;
  logic        link_answered;
  logic        link_go;
  logic        handshake_clk;

  logic        memory_enable;
  logic        memory_write;
  logic [8:0]  memory_address;
  logic [15:0] memory_dout;

  logic [15:0] sample;
  logic [1:0]  negate;
  logic [1:0]  run_delayed;
  logic [1:0]  hold_delayed;
  logic [15:0] signed_sample;

  // The frequency sum's last stage is this register, beside the
  // accumulator, because the sum sits far from the channel and the 48-bit add
  // leaves no time for that wire. Its gate opens with the sum's own clock.
  bpc_clock_gate frequency_gate (
    .clk         (clk),
    .enable      (frequency_update),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= freq;
    end
  end

  // phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (run) begin
      phase <= phase + frequency;
    end else begin
      phase <= '0;
    end
  end

  // quarter-wave address, mirrored in quadrants 1 and 3
  assign phase_address = phase[45:37] ^ {9{phase[46]}};

  // sine table, link only while stopped
  assign link_go        = link_wanted & ~run & ~mbist_hold;
  assign memory_enable  = (run | link_wanted) & ~mbist_hold;
  assign memory_write   = link_go & tbl_write;
  assign memory_address = run ? phase_address : tbl_addr[8:0];

  bpc_sram_sine sine_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .men          (memory_enable),
    .wen          (memory_write),
    .addr         (memory_address),
    .wdata        (tbl_wdata[15:0]),
    .dout         (memory_dout),
    .mbist_hold   (mbist_hold),
    .mbist_enable (mbist_enable),
    .mbist_men    (mbist_men),
    .mbist_wen    (mbist_wen),
    .mbist_ren    (mbist_ren),
    .mbist_addr   (mbist_addr),
    .mbist_data   (mbist_data),
    .mbist_port_b (mbist_port_b),
    .mbist_check  (mbist_check),
    .mbist_expect (mbist_expect),
    .mbist_fail   (mbist_fail)
  );

  // read data straight from the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= memory_dout;
    end
  end

  // quadrant, run and hold alongside the lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate       <= '0;
      run_delayed  <= '0;
      hold_delayed <= '0;
    end else begin
      negate       <= {negate[0], phase[47]};
      run_delayed  <= {run_delayed[0], run};
      hold_delayed <= {hold_delayed[0], mbist_hold};
    end
  end

  // unfold and offset
  assign signed_sample = negate[1] ? (16'd0 - sample) : sample;

  // Samples read while mbist_hold was high are not valid, so the DAC word is
  // frozen until the last of them has left the pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= MID_SCALE;
    end else if (~(mbist_hold | hold_delayed[1])) begin
      dac_data <= run_delayed[1] ? {~signed_sample[15], signed_sample[14:2]} : MID_SCALE;
    end
  end

  // link access, clocked only around a request
  assign link_request = tbl_req & (tbl_target == TARGET);

  bpc_clock_gate handshake_gate (
    .clk         (clk),
    .enable      (link_request | link_wanted | link_issued | tbl_ack),
    .test_enable (scan_en),
    .gated_clk   (handshake_clk)
  );

  // tbl_req stays high for a cycle after the acknowledge, while the decoder
  // registers it, and link_answered covers that cycle
  always_ff @(posedge handshake_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_wanted   <= 1'b0;
      link_issued   <= 1'b0;
      tbl_ack       <= 1'b0;
      link_answered <= 1'b0;
    end else begin
      link_wanted   <= (link_wanted & ~link_go) | (link_request & ~link_wanted & ~link_issued & ~tbl_ack & ~link_answered);
      link_issued   <= link_go;
      tbl_ack       <= link_issued;
      link_answered <= tbl_ack;
    end
  end

  assign tbl_rdata = {48'd0, sample & {16{tbl_ack}}};

endmodule
