// Beam detector: LO, mixers, window integrators, vector CORDIC and phase
// decimator. The LO phase, the bucket counters and the window-valid logic run
// on the free clock, the rest on the gated detector clock.
module bpc_detector
  import bpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_det,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [13:0]                adc_beam,
  input  logic [13:0]                adc_gap,
  input  logic [13:0]                adc_left,
  input  logic [13:0]                adc_right,
  input  logic [47:0]                lo_freq,
  input  logic                       frequency_update,
  input  logic [15:0]                window_phase,
  input  logic [3:0]                 harmonic_minus1,
  input  logic                       detector_enable,
  input  logic [MAGNITUDE_WIDTH-1:0] mag_threshold,
  input  logic [15:0]                phase_setpoint,
  output logic                       detector_clock_enable,
  output logic                       history_write,
  output logic [3:0]                 history_bunch,
  output logic [SAMPLE_WIDTH-1:0]    history_sample,
  output logic                       radial_update,
  output logic [3:0]                 radial_bunch,
  output logic                       radial_window_valid,
  output logic [MAGNITUDE_WIDTH-1:0] radial_left,
  output logic [MAGNITUDE_WIDTH-1:0] radial_right
);

  logic        detector_edge;
  logic [15:0] lo_cos;
  logic [15:0] lo_sin;
  logic        sample_start;
  logic        sample_end;
  logic [3:0]  sample_bucket;
  logic [2:0]  sample_turn;
  logic        sample_valid;

  logic [7:0][23:0] mix_product;
  logic             mix_start;
  logic             mix_end;
  logic [3:0]       mix_bucket;
  logic [2:0]       mix_turn;
  logic             mix_valid;

  logic        issue_valid;
  logic [25:0] issue_x;
  logic [25:0] issue_y;
  logic [9:0]  issue_tag;

  logic                       result_valid;
  logic [15:0]                result_phase;
  logic [MAGNITUDE_WIDTH-1:0] result_magnitude;
  logic [9:0]                 result_tag;

  bpc_lo u_lo (
    .clk(clk),
    .clk_det(clk_det),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lo_freq(lo_freq),
    .frequency_update(frequency_update),
    .window_phase(window_phase),
    .harmonic_minus1(harmonic_minus1),
    .detector_enable(detector_enable),
    .detector_clock_enable(detector_clock_enable),
    .detector_edge(detector_edge),
    .lo_cos(lo_cos),
    .lo_sin(lo_sin),
    .sample_start(sample_start),
    .sample_end(sample_end),
    .sample_bucket(sample_bucket),
    .sample_turn(sample_turn),
    .sample_valid(sample_valid)
  );

  bpc_mixer u_mixer (
    .clk(clk_det),
    .rst_n(rst_n),
    .adc_beam(adc_beam),
    .adc_gap(adc_gap),
    .adc_left(adc_left),
    .adc_right(adc_right),
    .lo_cos(lo_cos),
    .lo_sin(lo_sin),
    .sample_start(sample_start),
    .sample_end(sample_end),
    .sample_bucket(sample_bucket),
    .sample_turn(sample_turn),
    .sample_valid(sample_valid),
    .mix_product(mix_product),
    .mix_start(mix_start),
    .mix_end(mix_end),
    .mix_bucket(mix_bucket),
    .mix_turn(mix_turn),
    .mix_valid(mix_valid)
  );

  bpc_integrator u_integrator (
    .clk(clk_det),
    .rst_n(rst_n),
    .mix_product(mix_product),
    .mix_start(mix_start),
    .mix_end(mix_end),
    .mix_bucket(mix_bucket),
    .mix_turn(mix_turn),
    .mix_valid(mix_valid),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_tag(issue_tag)
  );

  bpc_cordic_vector #(
    .INPUT_WIDTH(26),
    .TAG_WIDTH(10)
  ) u_vector (
    .clk(clk_det),
    .rst_n(rst_n),
    .issue_valid(issue_valid),
    .issue_x(issue_x),
    .issue_y(issue_y),
    .issue_tag(issue_tag),
    .result_valid(result_valid),
    .result_phase(result_phase),
    .result_magnitude(result_magnitude),
    .result_tag(result_tag)
  );

  bpc_decimator u_decimator (
    .clk(clk_det),
    .rst_n(rst_n),
    .detector_edge(detector_edge),
    .mag_threshold(mag_threshold),
    .phase_setpoint(phase_setpoint),
    .result_valid(result_valid),
    .result_phase(result_phase),
    .result_magnitude(result_magnitude),
    .result_tag(result_tag),
    .history_write(history_write),
    .history_bunch(history_bunch),
    .history_sample(history_sample),
    .radial_update(radial_update),
    .radial_bunch(radial_bunch),
    .radial_window_valid(radial_window_valid),
    .radial_left(radial_left),
    .radial_right(radial_right)
  );

endmodule
