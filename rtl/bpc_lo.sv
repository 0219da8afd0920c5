// Local oscillator with the bucket and turn counters of the detector.
// The 48-bit phase accumulator, the bucket-edge search and the counters run
// on the free clock and never stop, and the accumulator takes its word from
// a frequency register of its own, as each DDS channel does. The rotation
// CORDIC on the detector clock turns theta into cosine and sine, and the tag
// of each sample (window start and end, bucket, turn, window valid) is
// registered beside them, so sample m leaves together with the LO of phase
// theta[m - D].
module bpc_lo
  import bpc_pkg::*;
(
  input  logic               clk,
  input  logic               clk_det,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic        [47:0] lo_freq,
  input  logic               frequency_update,
  input  logic        [15:0] window_phase,
  input  logic        [3:0]  harmonic_minus1,
  input  logic               detector_enable,
  output logic               detector_clock_enable,
  output logic               detector_edge,
  output logic signed [15:0] lo_cos,
  output logic signed [15:0] lo_sin,
  output logic               sample_start,
  output logic               sample_end,
  output logic        [3:0]  sample_bucket,
  output logic        [2:0]  sample_turn,
  output logic               sample_valid
);

  localparam int D = LO_DELAY;

  // The clock keeps running this long after the enable falls, so that every
  // window that closed before the fall reaches the history and radial loop.
  localparam int DRAIN_CYCLES = 31;

  // A window start needs the D + 4 samples before it enabled as well.
  localparam int RUN_NEEDED = D + 4;

  logic        frequency_clk;
  logic [47:0] frequency;
  logic [47:0] phase;
  logic [15:0] theta;
  logic [15:0] theta_previous;
  logic [15:0] offset_now;
  logic [15:0] offset_previous;
  logic        edge_found;
  logic [D:1]  start_line;
  logic        start_now;
  logic        end_now;
  logic [3:0]  bucket;
  logic [2:0]  turn;
  logic        last_bucket;
  logic [3:0]  enable_run;
  logic        window_ok;
  logic        window_ok_now;
  logic [4:0]  drain_count;
  logic        draining;

  // frequency register, gated with the frequency sum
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
      frequency <= lo_freq;
    end
  end

  // Phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      theta_previous <= '0;
    end else begin
      phase <= phase + frequency;
      theta_previous <= theta;
    end
  end

  assign theta = phase[47:32];

  // Bucket edge search, D samples ahead
  assign offset_now = theta - window_phase;
  assign offset_previous = theta_previous - window_phase;
  assign edge_found = offset_now < offset_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[D-1:1], edge_found};
    end
  end

  // Flags of the sample now at the ADC port
  assign end_now = start_line[D-1];
  assign start_now = start_line[D];

  // Bucket and turn counters
  assign last_bucket = bucket >= harmonic_minus1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket <= '0;
      turn <= '0;
    end else if (end_now) begin
      if (last_bucket) begin
        bucket <= '0;
        turn <= turn + 3'd1;
      end else begin
        bucket <= bucket + 4'd1;
      end
    end
  end

  // Window valid
  // These flops and the drain below are all zero whenever the detector clock
  // is shut, so they run on clk_det.
  assign window_ok_now = detector_enable & (start_now ? (enable_run >= 4'(RUN_NEEDED)) : window_ok);

  always_ff @(posedge clk_det or negedge rst_n) begin
    if (!rst_n) begin
      enable_run <= '0;
      window_ok <= 1'b0;
    end else begin
      window_ok <= window_ok_now;
      if (!detector_enable) begin
        enable_run <= '0;
      end else if (enable_run < 4'(RUN_NEEDED)) begin
        enable_run <= enable_run + 4'd1;
      end
    end
  end

  // Detector clock request and drain
  // The drain flag is a flop that mirrors drain_count != 0, so the root
  // gate's enable is a single gate from flops.
  assign detector_clock_enable = detector_enable | draining;

  always_ff @(posedge clk_det or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      draining <= 1'b0;
    end else begin
      draining <= detector_enable | (drain_count > 5'd1);
      if (detector_enable) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detector_edge <= 1'b0;
    end else begin
      detector_edge <= detector_clock_enable;
    end
  end

  // LO
  bpc_cordic_rotate u_rotate (
    .clk(clk_det),
    .rst_n(rst_n),
    .theta(theta),
    .cosine(lo_cos),
    .sine(lo_sin)
  );

  // Sample tag, registered beside the LO output
  always_ff @(posedge clk_det or negedge rst_n) begin
    if (!rst_n) begin
      sample_start <= 1'b0;
      sample_end <= 1'b0;
      sample_bucket <= '0;
      sample_turn <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_start <= start_now;
      sample_end <= end_now;
      sample_bucket <= bucket;
      sample_turn <= turn;
      sample_valid <= window_ok_now;
    end
  end

endmodule
