// Frequency sum of the four DDS channels and the LO. The three-term sum is
// registered here, and the clamped word goes to the frequency register beside
// each accumulator, so that it never crosses the die in the cycle of the
// accumulator's own add.

module bpc_freq_sum (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            phase_loop_enable,
  input  logic            radial_loop_enable,
  input  logic [3:0]      dds_phase_en,
  input  logic [3:0]      dds_radial_en,
  input  logic            lo_phase_en,
  input  logic            lo_radial_en,

  input  logic [31:0]     phase_corr,
  input  logic [31:0]     radial_corr,
  input  logic [3:0][47:0] dds_ramp,
  input  logic [47:0]     lo_ramp,

  output logic [3:0][47:0] dds_freq,
  output logic [47:0]     lo_freq
);

  localparam int CHANNELS = 5;

  logic [CHANNELS-1:0]        phase_select;
  logic [CHANNELS-1:0]        radial_select;
  logic [CHANNELS-1:0][47:0]  ramp;
  logic [CHANNELS-1:0][47:0]  freq;

  // channel 4 is the LO
  assign phase_select  = {lo_phase_en, dds_phase_en} & {CHANNELS{phase_loop_enable}};
  assign radial_select = {lo_radial_en, dds_radial_en} & {CHANNELS{radial_loop_enable}};
  assign ramp          = {lo_ramp, dds_ramp};

  // The three-term sum, then the clamp
  for (genvar k = 0; k < CHANNELS; k++) begin : channel

    logic [49:0] ramp_term;
    logic [49:0] phase_term;
    logic [49:0] radial_term;
    logic [49:0] save_sum;
    logic [49:0] save_carry;
    logic [49:0] total;

    assign ramp_term   = {2'b00, ramp[k]};
    assign phase_term  = phase_select[k] ? {{10{phase_corr[31]}}, phase_corr, 8'd0} : '0;
    assign radial_term = radial_select[k] ? {{10{radial_corr[31]}}, radial_corr, 8'd0} : '0;

    // The three terms meet in one carry-save row, so the stage holds a
    // single carry chain. The clamp waits for the next stage.
    assign save_sum   = ramp_term ^ phase_term ^ radial_term;
    assign save_carry = {(ramp_term[48:0] & phase_term[48:0]) | (ramp_term[48:0] & radial_term[48:0]) | (phase_term[48:0] & radial_term[48:0]), 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else begin
        total <= save_sum + save_carry;
      end
    end

    // clamp to 0 and 2^48 - 1
    always_comb begin
      if (total[49]) begin
        freq[k] = '0;
      end else if (total[48]) begin
        freq[k] = '1;
      end else begin
        freq[k] = total[47:0];
      end
    end

  end

  assign dds_freq = freq[3:0];
  assign lo_freq  = freq[4];

endmodule
