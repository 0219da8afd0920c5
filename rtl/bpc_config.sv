// Control, status and readback registers at 0x00 to 0x0F

module bpc_config (
  input  logic        clk,
  input  logic        clk_bus,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        filter_overrun,
  input  logic        radial_low,
  input  logic        commit_pending,
  input  logic        bist_active,
  input  logic [5:0]  ramp_running,
  input  logic        link_discard,
  input  logic [31:0] phase_corr,
  input  logic [31:0] radial_corr,
  input  logic [15:0] radial_error,

  output logic        detector_enable,
  output logic        phase_loop_enable,
  output logic        radial_loop_enable,
  output logic [3:0]  harmonic_minus1,
  output logic [15:0] window_phase,
  output logic [23:0] mag_threshold,
  output logic [15:0] bunch_enable,
  output logic [28:0] radial_min,
  output logic [3:0]  dds_run,
  output logic [3:0]  dds_phase_en,
  output logic [3:0]  dds_radial_en,
  output logic        lo_phase_en,
  output logic        lo_radial_en,
  output logic [15:0] ramp_prescale
);

  localparam logic [31:0] BLOCK_ID = 32'h4B42_5043;

  localparam logic [3:0] ADDR_ID            = 4'h0;
  localparam logic [3:0] ADDR_CONTROL       = 4'h1;
  localparam logic [3:0] ADDR_STATUS        = 4'h2;
  localparam logic [3:0] ADDR_HARMONIC      = 4'h3;
  localparam logic [3:0] ADDR_WINDOW_PHASE  = 4'h4;
  localparam logic [3:0] ADDR_MAG_THRESHOLD = 4'h5;
  localparam logic [3:0] ADDR_BUNCH_ENABLE  = 4'h6;
  localparam logic [3:0] ADDR_RADIAL_MIN    = 4'h7;
  localparam logic [3:0] ADDR_DDS_CONTROL   = 4'h8;
  localparam logic [3:0] ADDR_RAMP_PRESCALE = 4'h9;
  localparam logic [3:0] ADDR_RAMP_STATUS   = 4'hA;
  localparam logic [3:0] ADDR_LINK_DISCARDS = 4'hB;
  localparam logic [3:0] ADDR_PHASE_CORR    = 4'hC;
  localparam logic [3:0] ADDR_RADIAL_CORR   = 4'hD;
  localparam logic [3:0] ADDR_RADIAL_ERROR  = 4'hE;

  logic        in_range;
  logic [15:0] write_select;

  logic [2:0]  control;
  logic [3:0]  harmonic;
  logic [15:0] window;
  logic [23:0] threshold;
  logic [15:0] bunches;
  logic [28:0] radial_minimum;
  logic [13:0] dds_control;
  logic [15:0] prescale;
  logic        overrun;
  logic [15:0] discards;

  logic        control_clk;
  logic        harmonic_clk;
  logic        window_clk;
  logic        threshold_clk;
  logic        bunches_clk;
  logic        radial_minimum_clk;
  logic        dds_control_clk;
  logic        prescale_clk;
  logic        discards_clk;

  logic [31:0] read_value;

  // address decode
  assign in_range = (reg_addr[7:4] == 4'h0);

  always_comb begin
    write_select = '0;
    write_select[reg_addr[3:0]] = reg_write & in_range;
  end

  // register banks
  bpc_clock_gate control_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_CONTROL]),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else begin
      control <= reg_wdata[2:0];
    end
  end

  bpc_clock_gate harmonic_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_HARMONIC]),
    .test_enable (scan_en),
    .gated_clk   (harmonic_clk)
  );

  always_ff @(posedge harmonic_clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic <= '0;
    end else begin
      harmonic <= reg_wdata[3:0];
    end
  end

  bpc_clock_gate window_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_WINDOW_PHASE]),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= reg_wdata[15:0];
    end
  end

  bpc_clock_gate threshold_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_MAG_THRESHOLD]),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= reg_wdata[23:0];
    end
  end

  bpc_clock_gate bunches_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_BUNCH_ENABLE]),
    .test_enable (scan_en),
    .gated_clk   (bunches_clk)
  );

  always_ff @(posedge bunches_clk or negedge rst_n) begin
    if (!rst_n) begin
      bunches <= '0;
    end else begin
      bunches <= reg_wdata[15:0];
    end
  end

  bpc_clock_gate radial_minimum_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_RADIAL_MIN]),
    .test_enable (scan_en),
    .gated_clk   (radial_minimum_clk)
  );

  always_ff @(posedge radial_minimum_clk or negedge rst_n) begin
    if (!rst_n) begin
      radial_minimum <= '0;
    end else begin
      radial_minimum <= reg_wdata[28:0];
    end
  end

  bpc_clock_gate dds_control_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_DDS_CONTROL]),
    .test_enable (scan_en),
    .gated_clk   (dds_control_clk)
  );

  always_ff @(posedge dds_control_clk or negedge rst_n) begin
    if (!rst_n) begin
      dds_control <= '0;
    end else begin
      dds_control <= reg_wdata[13:0];
    end
  end

  bpc_clock_gate prescale_gate (
    .clk         (clk_bus),
    .enable      (write_select[ADDR_RAMP_PRESCALE]),
    .test_enable (scan_en),
    .gated_clk   (prescale_clk)
  );

  always_ff @(posedge prescale_clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 16'd3;
    end else begin
      prescale <= reg_wdata[15:0];
    end
  end

  // sticky overrun, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (filter_overrun) begin
      overrun <= 1'b1;
    end else if (write_select[ADDR_STATUS] & reg_wdata[0]) begin
      overrun <= 1'b0;
    end
  end

  // link discard counter
  bpc_clock_gate discards_gate (
    .clk         (clk),
    .enable      (link_discard),
    .test_enable (scan_en),
    .gated_clk   (discards_clk)
  );

  always_ff @(posedge discards_clk or negedge rst_n) begin
    if (!rst_n) begin
      discards <= '0;
    end else begin
      discards <= discards + 16'd1;
    end
  end

  // readback
  always_comb begin
    read_value = '0;
    case (reg_addr[3:0])
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_CONTROL:       read_value[2:0] = control;
      ADDR_STATUS:        read_value[3:0] = {bist_active, commit_pending, radial_low, overrun};
      ADDR_HARMONIC:      read_value[3:0] = harmonic;
      ADDR_WINDOW_PHASE:  read_value[15:0] = window;
      ADDR_MAG_THRESHOLD: read_value[23:0] = threshold;
      ADDR_BUNCH_ENABLE:  read_value[15:0] = bunches;
      ADDR_RADIAL_MIN:    read_value[28:0] = radial_minimum;
      ADDR_DDS_CONTROL:   read_value[13:0] = dds_control;
      ADDR_RAMP_PRESCALE: read_value[15:0] = prescale;
      ADDR_RAMP_STATUS:   read_value[5:0] = ramp_running;
      ADDR_LINK_DISCARDS: read_value[15:0] = discards;
      ADDR_PHASE_CORR:    read_value = phase_corr;
      ADDR_RADIAL_CORR:   read_value = radial_corr;
      ADDR_RADIAL_ERROR:  read_value[15:0] = radial_error;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read & in_range) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

  // outputs
  assign detector_enable    = control[0];
  assign phase_loop_enable  = control[1];
  assign radial_loop_enable = control[2];
  assign harmonic_minus1    = harmonic;
  assign window_phase       = window;
  assign mag_threshold      = threshold;
  assign bunch_enable       = bunches;
  assign radial_min         = radial_minimum;
  assign dds_run            = dds_control[3:0];
  assign dds_phase_en       = dds_control[7:4];
  assign dds_radial_en      = dds_control[11:8];
  assign lo_phase_en        = dds_control[12];
  assign lo_radial_en       = dds_control[13];

  // The register reads back as written, and prescale values below 3 act as 3.
  assign ramp_prescale = {prescale[15:2], prescale[1:0] | {2{prescale[15:2] == 14'd0}}};

endmodule
