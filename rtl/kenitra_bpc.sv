// Kenitra-BPC core: beam phase and radial loop controller of one ring.
// Four ADC streams are mixed with a common LO, each bunch's phase and
// magnitude are measured, and the filtered phase loop and the radial loop
// correct the ramp frequencies of four DDS channels and of the LO itself.
module kenitra_bpc
  import bpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic [13:0] adc_beam,
  input  logic [13:0] adc_gap,
  input  logic [13:0] adc_left,
  input  logic [13:0] adc_right,

  output logic [13:0] dac0_data,
  output logic [13:0] dac1_data,
  output logic [13:0] dac2_data,
  output logic [13:0] dac3_data,

  input  logic [15:0] link_rx_data,
  input  logic        link_rx_last,
  input  logic        link_rx_valid,
  output logic        link_rx_ready,
  output logic [15:0] link_tx_data,
  output logic        link_tx_last,
  output logic        link_tx_valid,
  input  logic        link_tx_ready
);

  // Scan chains are stitched by the flow; the ports stay unused here.
  assign scan_out = '0;

  // Core reset
  logic core_rst_n;

  bpc_reset_sync u_core_reset (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (rst_n),
    .sync_reset_n (core_rst_n)
  );

  // Register bus
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] config_reg_rdata;
  logic [31:0] gain_reg_rdata;
  logic [31:0] fir_reg_rdata;
  logic [31:0] reg_rdata;

  assign reg_rdata = config_reg_rdata | gain_reg_rdata | fir_reg_rdata;

  // Table bus
  logic        tbl_req;
  logic        ramp_tbl_req;
  logic        tbl_write;
  logic [3:0]  tbl_target;
  logic [9:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic [5:0]  ramp_tbl_ack;
  logic [63:0] ramp_tbl_rdata [6];
  logic [3:0]  sine_tbl_ack;
  logic [63:0] sine_tbl_rdata [4];
  logic        history_tbl_ack;
  logic [63:0] history_tbl_rdata;
  logic        tbl_ack;
  logic [63:0] tbl_rdata;

  assign tbl_ack = (|ramp_tbl_ack) | (|sine_tbl_ack) | history_tbl_ack;
  assign tbl_rdata = ramp_tbl_rdata[0] | ramp_tbl_rdata[1] | ramp_tbl_rdata[2]
                   | ramp_tbl_rdata[3] | ramp_tbl_rdata[4] | ramp_tbl_rdata[5]
                   | sine_tbl_rdata[0] | sine_tbl_rdata[1] | sine_tbl_rdata[2]
                   | sine_tbl_rdata[3] | history_tbl_rdata;

  // Events
  logic [5:0] ramp_start;
  logic [5:0] ramp_stop;
  logic       ramp_event;
  logic       commit;

  // Configuration
  logic        detector_enable;
  logic        phase_loop_enable;
  logic        radial_loop_enable;
  logic [3:0]  harmonic_minus1;
  logic [15:0] window_phase;
  logic [23:0] mag_threshold;
  logic [15:0] bunch_enable;
  logic [28:0] radial_min;
  logic [3:0]  dds_run;
  logic [3:0]  dds_phase_en;
  logic [3:0]  dds_radial_en;
  logic        lo_phase_en;
  logic        lo_radial_en;
  logic [15:0] ramp_prescale;

  // Status
  logic        filter_overrun;
  logic        radial_low;
  logic        commit_pending;
  logic        bist_active;
  logic [5:0]  ramp_running;
  logic        link_discard;
  logic [31:0] phase_corr;
  logic [31:0] radial_corr;
  logic [15:0] radial_error;

  // Memory BIST bundle
  logic        mbist_hold;
  logic        mbist_enable;
  logic        mbist_men;
  logic        mbist_wen;
  logic        mbist_ren;
  logic [8:0]  mbist_addr;
  logic        mbist_data;
  logic        mbist_port_b;
  logic        mbist_check;
  logic        mbist_expect;
  logic [11:0] mbist_fail;
  logic [13:0] mbist_status;
  logic        tap_run;
  logic        tap_invert;
  logic        tap_alive;

  // Root-level clock gates
  logic detector_clock_enable;
  logic filter_clock_request;
  logic filter_clock_enable;
  logic schedule_seen;
  logic radial_clock_enable;
  logic [5:0] ramp_clock_request;
  logic ramp_clock_enable;
  logic ramp_awake;
  logic history_clock_enable;
  logic bus_clock_enable;
  logic reg_access_seen;
  logic sum_clock_enable;
  logic ramp_clock_seen;
  logic sum_wake;
  logic [2:0] sum_wake_seen;
  logic macro_reset_seen;
  logic bist_hold_seen;
  logic history_memory_request;
  logic ramp_table_clock_enable;
  logic history_macro_clock_enable;
  logic clk_det;
  logic clk_filt;
  logic clk_rad;
  logic clk_ramp;
  logic clk_hist;
  logic clk_bus;
  logic clk_sum;
  logic clk_ramp_table;
  logic clk_history_macro;

  bpc_clock_gate u_gate_detector (
    .clk         (clk),
    .enable      (detector_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_det)
  );

  bpc_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (filter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_filt)
  );

  bpc_clock_gate u_gate_radial (
    .clk         (clk),
    .enable      (radial_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_rad)
  );

  bpc_clock_gate u_gate_ramp (
    .clk         (clk),
    .enable      (ramp_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ramp)
  );

  bpc_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_hist)
  );

  // Macro clocks of the ramp tables and the phase history, with the BIST
  // registers of their wrappers. The flow hangs both gates on the early macro
  // branch, so the macros keep their clock ahead of the flops.
  bpc_clock_gate u_gate_ramp_table (
    .clk         (clk),
    .enable      (ramp_table_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ramp_table)
  );

  bpc_clock_gate u_gate_history_macro (
    .clk         (clk),
    .enable      (history_macro_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_history_macro)
  );

  // Register banks and read data run on the bus clock. It stays on for one
  // cycle after each access, so read data returns to zero and units that
  // watch a configuration register see it change.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_access_seen <= 1'b0;
    end else begin
      reg_access_seen <= reg_write | reg_read;
    end
  end

  assign bus_clock_enable = reg_write | reg_read | reg_access_seen;

  bpc_clock_gate u_gate_bus (
    .clk         (clk),
    .enable      (bus_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bus)
  );

  // The frequency sum is three register stages deep, so it is clocked for
  // three cycles after any clock of its inputs (filter, radial loop, ramps
  // and a register write) was on. Its last stage, the frequency registers,
  // sits in the DDS channels and the LO behind gates with the same enable.
  assign sum_wake = filter_clock_enable | radial_clock_enable | (|ramp_clock_request) | reg_write;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_wake_seen <= '0;
    end else begin
      sum_wake_seen <= {sum_wake_seen[1:0], sum_wake};
    end
  end

  assign sum_clock_enable = |sum_wake_seen;

  // A ramp value, the loop schedule among them, can change only after an edge
  // of clk_ramp.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ramp_clock_seen <= 1'b0;
    end else begin
      ramp_clock_seen <= |ramp_clock_request;
    end
  end

  bpc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  // Link
  bpc_link u_link (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .link_rx_data   (link_rx_data),
    .link_rx_last   (link_rx_last),
    .link_rx_valid  (link_rx_valid),
    .link_rx_ready  (link_rx_ready),
    .link_tx_data   (link_tx_data),
    .link_tx_last   (link_tx_last),
    .link_tx_valid  (link_tx_valid),
    .link_tx_ready  (link_tx_ready),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .tbl_req        (tbl_req),
    .ramp_tbl_req   (ramp_tbl_req),
    .tbl_write      (tbl_write),
    .tbl_target     (tbl_target),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .ramp_start     (ramp_start),
    .ramp_stop      (ramp_stop),
    .ramp_event     (ramp_event),
    .commit         (commit),
    .commit_pending (commit_pending),
    .bist_active    (bist_active),
    .dds_run        (dds_run),
    .link_discard   (link_discard)
  );

  // Configuration registers
  bpc_config u_config (
    .clk                (clk),
    .clk_bus            (clk_bus),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (config_reg_rdata),
    .filter_overrun     (filter_overrun),
    .radial_low         (radial_low),
    .commit_pending     (commit_pending),
    .bist_active        (bist_active),
    .ramp_running       (ramp_running),
    .link_discard       (link_discard),
    .phase_corr         (phase_corr),
    .radial_corr        (radial_corr),
    .radial_error       (radial_error),
    .detector_enable    (detector_enable),
    .phase_loop_enable  (phase_loop_enable),
    .radial_loop_enable (radial_loop_enable),
    .harmonic_minus1    (harmonic_minus1),
    .window_phase       (window_phase),
    .mag_threshold      (mag_threshold),
    .bunch_enable       (bunch_enable),
    .radial_min         (radial_min),
    .dds_run            (dds_run),
    .dds_phase_en       (dds_phase_en),
    .dds_radial_en      (dds_radial_en),
    .lo_phase_en        (lo_phase_en),
    .lo_radial_en       (lo_radial_en),
    .ramp_prescale      (ramp_prescale)
  );

  // Ramp engines: tables 0 to 3 for the DDS channels, 4 for the LO, 5 for the loop schedule
  logic [47:0] ramp_value [6];

  for (genvar index = 0; index < 6; index++) begin : g_ramp
    bpc_ramp_engine #(
      .INDEX (index)
    ) u_ramp (
      .clk_table         (clk_ramp_table),
      .clk_ramp          (clk_ramp),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .ramp_start        (ramp_start[index]),
      .ramp_stop         (ramp_stop[index]),
      .ramp_prescale     (ramp_prescale),
      .tbl_req           (tbl_req),
      .tbl_write         (tbl_write),
      .tbl_target        (tbl_target),
      .tbl_addr          (tbl_addr),
      .tbl_wdata         (tbl_wdata),
      .tbl_ack           (ramp_tbl_ack[index]),
      .tbl_rdata         (ramp_tbl_rdata[index]),
      .mbist_hold        (mbist_hold),
      .mbist_enable      (mbist_enable),
      .mbist_men         (mbist_men),
      .mbist_wen         (mbist_wen),
      .mbist_ren         (mbist_ren),
      .mbist_addr        (mbist_addr),
      .mbist_data        (mbist_data),
      .mbist_port_b      (mbist_port_b),
      .mbist_check       (mbist_check),
      .mbist_expect      (mbist_expect),
      .mbist_fail        (mbist_fail[index]),
      .value             (ramp_value[index]),
      .running           (ramp_running[index]),
      .ramp_clock_request (ramp_clock_request[index])
    );
  end

  // Loop schedule fields
  logic [15:0] sched_setpoint;
  logic [15:0] sched_phase_gain;
  logic [7:0]  sched_kp;
  logic [7:0]  sched_ki;

  assign sched_setpoint = ramp_value[5][47:32];
  assign sched_phase_gain = ramp_value[5][31:16];
  assign sched_kp = ramp_value[5][15:8];
  assign sched_ki = ramp_value[5][7:0];

  // Frequency sum
  logic [3:0][47:0] dds_ramp;
  logic [3:0][47:0] dds_freq;
  logic [47:0]      lo_freq;

  assign dds_ramp[0] = ramp_value[0];
  assign dds_ramp[1] = ramp_value[1];
  assign dds_ramp[2] = ramp_value[2];
  assign dds_ramp[3] = ramp_value[3];

  bpc_freq_sum u_freq_sum (
    .clk                (clk_sum),
    .rst_n              (core_rst_n),
    .phase_loop_enable  (phase_loop_enable),
    .radial_loop_enable (radial_loop_enable),
    .dds_phase_en       (dds_phase_en),
    .dds_radial_en      (dds_radial_en),
    .lo_phase_en        (lo_phase_en),
    .lo_radial_en       (lo_radial_en),
    .phase_corr         (phase_corr),
    .radial_corr        (radial_corr),
    .dds_ramp           (dds_ramp),
    .lo_ramp            (ramp_value[4]),
    .dds_freq           (dds_freq),
    .lo_freq            (lo_freq)
  );

  // DDS channels
  logic [13:0] dac_data [4];

  for (genvar index = 0; index < 4; index++) begin : g_dds
    bpc_dds #(
      .INDEX (index)
    ) u_dds (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .run          (dds_run[index]),
      .freq         (dds_freq[index]),
      .frequency_update (sum_clock_enable),
      .tbl_req      (tbl_req),
      .tbl_write    (tbl_write),
      .tbl_target   (tbl_target),
      .tbl_addr     (tbl_addr),
      .tbl_wdata    (tbl_wdata),
      .tbl_ack      (sine_tbl_ack[index]),
      .tbl_rdata    (sine_tbl_rdata[index]),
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
      .mbist_fail   (mbist_fail[8 + index]),
      .dac_data     (dac_data[index])
    );
  end

  assign dac0_data = dac_data[0];
  assign dac1_data = dac_data[1];
  assign dac2_data = dac_data[2];
  assign dac3_data = dac_data[3];

  // Detector: LO, mixers, integrators, vector CORDIC, decimator
  logic                       history_write;
  logic [3:0]                 history_bunch;
  logic [SAMPLE_WIDTH-1:0]    history_sample;
  logic                       radial_update;
  logic [3:0]                 radial_bunch;
  logic                       radial_window_valid;
  logic [MAGNITUDE_WIDTH-1:0] radial_left;
  logic [MAGNITUDE_WIDTH-1:0] radial_right;

  bpc_detector u_detector (
    .clk                   (clk),
    .clk_det               (clk_det),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .adc_beam              (adc_beam),
    .adc_gap               (adc_gap),
    .adc_left              (adc_left),
    .adc_right             (adc_right),
    .lo_freq               (lo_freq),
    .frequency_update      (sum_clock_enable),
    .window_phase          (window_phase),
    .harmonic_minus1       (harmonic_minus1),
    .detector_enable       (detector_enable),
    .mag_threshold         (mag_threshold),
    .phase_setpoint        (sched_setpoint),
    .detector_clock_enable (detector_clock_enable),
    .history_write         (history_write),
    .history_bunch         (history_bunch),
    .history_sample        (history_sample),
    .radial_update         (radial_update),
    .radial_bunch          (radial_bunch),
    .radial_window_valid   (radial_window_valid),
    .radial_left           (radial_left),
    .radial_right          (radial_right)
  );

  // Phase history
  logic                    filter_read;
  logic [8:0]              filter_address0;
  logic [8:0]              filter_address1;
  logic                    filter_next_free;
  logic                    filter_start_read;
  logic [8:0]              filter_start_address0;
  logic [8:0]              filter_start_address1;
  logic [8:0]              filter_continue_address0;
  logic [8:0]              filter_continue_address1;
  logic [31:0]             filter_data0;
  logic [31:0]             filter_data1;
  logic                    filter_request;
  logic                    filter_wake;
  logic [3:0]              filter_bunch;
  logic [5:0]              filter_slot;
  logic [6:0]              filter_count;
  logic                    history_busy;

  bpc_history u_history (
    .clk                  (clk),
    .clk_memory           (clk_history_macro),
    .clk_hist             (clk_hist),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .history_write        (history_write),
    .history_bunch        (history_bunch),
    .history_sample       (history_sample),
    .phase_loop_enable    (phase_loop_enable),
    .bunch_enable         (bunch_enable),
    .bist_active          (bist_active),
    .reg_access_seen      (reg_access_seen),
    .filter_read          (filter_read),
    .filter_address0      (filter_address0),
    .filter_address1      (filter_address1),
    .filter_next_free         (filter_next_free),
    .filter_start_read        (filter_start_read),
    .filter_start_address0    (filter_start_address0),
    .filter_start_address1    (filter_start_address1),
    .filter_continue_address0 (filter_continue_address0),
    .filter_continue_address1 (filter_continue_address1),
    .filter_data0         (filter_data0),
    .filter_data1         (filter_data1),
    .filter_request       (filter_request),
    .filter_wake          (filter_wake),
    .filter_bunch         (filter_bunch),
    .filter_slot          (filter_slot),
    .filter_count         (filter_count),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_target           (tbl_target),
    .tbl_addr             (tbl_addr),
    .history_tbl_ack      (history_tbl_ack),
    .history_tbl_rdata    (history_tbl_rdata),
    .mbist_hold           (mbist_hold),
    .mbist_enable         (mbist_enable),
    .mbist_men            (mbist_men),
    .mbist_wen            (mbist_wen),
    .mbist_ren            (mbist_ren),
    .mbist_addr           (mbist_addr),
    .mbist_data           (mbist_data),
    .mbist_port_b         (mbist_port_b),
    .mbist_check          (mbist_check),
    .mbist_expect         (mbist_expect),
    .mbist_fail           (mbist_fail[7:6]),
    .history_clock_enable (history_clock_enable),
    .memory_clock_enable  (history_memory_request)
  );

  // The filter request is a register beside port A, set in the cycle in
  // which the write is made, so it alone wakes the filter. The wake is its
  // copy on the free-running clock, which drives nothing but the filter
  // gate's enable.
  assign history_busy = filter_wake;

  // Filter engine
  logic                    result_valid;
  logic [3:0]              result_bunch;
  logic [FILTER_WIDTH-1:0] result_value;
  logic                    gain_busy;

  bpc_fir u_fir (
    .clk                  (clk),
    .clk_filt             (clk_filt),
    .clk_bus              (clk_bus),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .fir_reg_rdata        (fir_reg_rdata),
    .commit               (commit),
    .commit_pending       (commit_pending),
    .detector_enable      (detector_enable),
    .phase_loop_enable    (phase_loop_enable),
    .mbist_hold           (mbist_hold),
    .filter_request       (filter_request),
    .history_busy         (history_busy),
    .filter_bunch         (filter_bunch),
    .filter_slot          (filter_slot),
    .filter_count         (filter_count),
    .filter_read          (filter_read),
    .filter_address0      (filter_address0),
    .filter_address1      (filter_address1),
    .filter_next_free         (filter_next_free),
    .filter_start_read        (filter_start_read),
    .filter_start_address0    (filter_start_address0),
    .filter_start_address1    (filter_start_address1),
    .filter_continue_address0 (filter_continue_address0),
    .filter_continue_address1 (filter_continue_address1),
    .filter_data0         (filter_data0),
    .filter_data1         (filter_data1),
    .result_valid         (result_valid),
    .result_bunch         (result_bunch),
    .result_value         (result_value),
    .filter_overrun       (filter_overrun),
    .gain_busy            (gain_busy),
    .filter_clock_enable  (filter_clock_request)
  );

  // Per-bunch gain and sum
  bpc_phase_gain u_phase_gain (
    .clk               (clk),
    .clk_filt          (clk_filt),
    .clk_bus           (clk_bus),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .gain_reg_rdata    (gain_reg_rdata),
    .result_valid      (result_valid),
    .result_bunch      (result_bunch),
    .result_value      (result_value),
    .harmonic_minus1   (harmonic_minus1),
    .bunch_enable      (bunch_enable),
    .phase_loop_enable (phase_loop_enable),
    .bist_active       (bist_active),
    .reg_access_seen   (reg_access_seen),
    .schedule_changed  (ramp_clock_seen),
    .phase_gain        (sched_phase_gain),
    .phase_corr        (phase_corr),
    .gain_busy         (gain_busy)
  );

  // Radial loop
  bpc_radial u_radial (
    .clk                 (clk),
    .clk_rad             (clk_rad),
    .rst_n               (core_rst_n),
    .radial_update       (radial_update),
    .radial_bunch        (radial_bunch),
    .radial_window_valid (radial_window_valid),
    .radial_left         (radial_left),
    .radial_right        (radial_right),
    .radial_loop_enable  (radial_loop_enable),
    .harmonic_minus1     (harmonic_minus1),
    .bunch_enable        (bunch_enable),
    .radial_min          (radial_min),
    .radial_kp           (sched_kp),
    .radial_ki           (sched_ki),
    .radial_corr         (radial_corr),
    .radial_error        (radial_error),
    .radial_low          (radial_low),
    .radial_clock_enable (radial_clock_enable)
  );

  // Test access port and memory BIST
  bpc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .scan_en      (scan_en),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_status (mbist_status),
    .mbist_run    (tap_run),
    .mbist_invert (tap_invert),
    .tap_alive    (tap_alive)
  );

  bpc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .tap_run      (tap_run),
    .tap_invert   (tap_invert),
    .tap_alive    (tap_alive),
    .mbist_fail   (mbist_fail),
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
    .bist_active  (bist_active),
    .mbist_status (mbist_status)
  );

  // The root gates get their clock about 2 ns ahead of the registers, so
  // every enable is one or two gates from flops. The filter also wakes for a
  // change of G, which follows a clock request of the schedule engine, and
  // for the clear of the stored products at the start of BIST.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      schedule_seen <= 1'b0;
      ramp_awake <= 1'b0;
    end else begin
      schedule_seen <= ramp_clock_request[5];
      ramp_awake <= |ramp_clock_request;
    end
  end

  assign filter_clock_enable = filter_clock_request | schedule_seen | mbist_hold;
  assign ramp_clock_enable = ~mbist_hold & (ramp_awake | ramp_event | ramp_tbl_req);

  // A core reset clears the wrappers' BIST_EN at once, and the macros must
  // see quiet edges next to that change as next to any other. Their gates
  // therefore stay open through the reset and for the first edge after it.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      macro_reset_seen <= 1'b1;
    end else begin
      macro_reset_seen <= 1'b0;
    end
  end

  // An engine or link access to a ramp table comes at the earliest one cycle
  // after its clock request, so ramp_awake covers every one. BIST holds
  // clk_ramp shut but needs the tables clocked.
  assign ramp_table_clock_enable = ramp_awake | mbist_hold | macro_reset_seen;

  // The history macros' gate sits on the early macro branch, a millimetre
  // from the BIST controller, so it takes the hold from a flop of its own.
  // The edge this skips, the one after the hold rises, makes no access and
  // no BIST step, because the wrappers set BIST_EN an edge later. The flop
  // is set by the reset, when macro_reset_seen holds the gate open anyway,
  // so that synthesis does not merge it with the DDS channels' copies of
  // the hold.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_hold_seen <= 1'b1;
    end else begin
      bist_hold_seen <= mbist_hold;
    end
  end

  assign history_macro_clock_enable = history_memory_request | bist_hold_seen | macro_reset_seen;

endmodule
