// Radial loop: once a turn the left and right magnitudes of the active
// bunches are summed, e = (L - R) 2^15 / (L + R) is formed by the divider,
// and a PI step updates the correction. A turn with an invalid window is
// skipped with everything held, and a turn whose L + R is below RADIAL_MIN
// (or zero) is skipped with the low-sum status set. A rise of the loop
// enable clears the integrator and the correction and drops the turn in
// progress, whose earlier windows were not seen while the clock was off.
module bpc_radial
  import bpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       clk_rad,
  input  logic                       rst_n,
  input  logic                       radial_update,
  input  logic [3:0]                 radial_bunch,
  input  logic                       radial_window_valid,
  input  logic [MAGNITUDE_WIDTH-1:0] radial_left,
  input  logic [MAGNITUDE_WIDTH-1:0] radial_right,
  input  logic                       radial_loop_enable,
  input  logic [3:0]                 harmonic_minus1,
  input  logic [15:0]                bunch_enable,
  input  logic [28:0]                radial_min,
  input  logic [7:0]                 radial_kp,
  input  logic [7:0]                 radial_ki,
  output logic [31:0]                radial_corr,
  output logic [15:0]                radial_error,
  output logic                       radial_low,
  output logic                       radial_clock_enable
);

  localparam int SW = 28;

  logic radial_loop_enable_seen;
  logic restart;

  logic [15:0]                active_decoded;
  logic [15:0]                active;
  logic                       bunch_active;
  logic                       turn_first;
  logic [SW-1:0]              left_added;
  logic [SW-1:0]              right_added;
  logic [SW-1:0]              left_next;
  logic [SW-1:0]              right_next;
  logic [SW-1:0]              left_sum;
  logic [SW-1:0]              right_sum;
  logic                       turn_bad;
  logic                       turn_closed;

  logic        [SW:0] total;
  logic signed [SW:0] difference;
  logic               measure_valid;
  logic               total_low;
  logic        [SW:0] difference_magnitude;
  logic               error_negative;

  logic        divider_busy;
  logic        divider_done;
  logic [15:0] quotient;
  logic [15:0] quotient_limited;

  logic        [7:0]  kp_held;
  logic        [7:0]  ki_held;
  logic signed [15:0] error;
  logic               error_valid;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;
  logic               step_valid;
  logic signed [32:0] integral_next;
  logic               integral_next_valid;
  logic signed [31:0] integral;
  logic signed [23:0] proportional_held;
  logic               integral_valid;
  logic signed [32:0] correction_next;
  logic               correction_next_valid;

  // Enable rise, seen on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radial_loop_enable_seen <= 1'b0;
    end else begin
      radial_loop_enable_seen <= radial_loop_enable;
    end
  end

  assign restart = radial_loop_enable & ~radial_loop_enable_seen;
  assign radial_clock_enable = radial_loop_enable;

  // Active bunches. The mask is registered because the decode from the
  // register bank ran into the 28-bit sums in one cycle. It loads on every
  // clk_rad edge, including the restart edge, whose own update is dropped, so
  // every update that counts sees the set of the cycle before.
  for (genvar b = 0; b < 16; b++) begin : g_active
    assign active_decoded[b] = bunch_enable[b] & (4'(b) <= harmonic_minus1);
  end

  always_ff @(posedge clk_rad or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= active_decoded;
    end
  end

  // Turn sums. The bunch's select and the turn's first window choose among
  // the adders' results rather than feed them, so the 28-bit carry chains
  // start from registers only.
  assign bunch_active = active[radial_bunch];
  assign turn_first = radial_bunch == '0;
  assign left_added = left_sum + SW'(radial_left);
  assign right_added = right_sum + SW'(radial_right);
  assign left_next = turn_first ? (bunch_active ? SW'(radial_left) : '0) : (bunch_active ? left_added : left_sum);
  assign right_next = turn_first ? (bunch_active ? SW'(radial_right) : '0) : (bunch_active ? right_added : right_sum);

  always_ff @(posedge clk_rad or negedge rst_n) begin
    if (!rst_n) begin
      left_sum <= '0;
      right_sum <= '0;
      turn_bad <= 1'b0;
      turn_closed <= 1'b0;
    end else if (restart) begin
      left_sum <= '0;
      right_sum <= '0;
      turn_bad <= 1'b1;
      turn_closed <= 1'b0;
    end else begin
      turn_closed <= radial_update & (radial_bunch == harmonic_minus1);
      if (radial_update) begin
        left_sum <= left_next;
        right_sum <= right_next;
        turn_bad <= (turn_first ? 1'b0 : turn_bad) | ~radial_window_valid;
      end
    end
  end

  // Sum and difference
  always_ff @(posedge clk_rad or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      difference <= '0;
      measure_valid <= 1'b0;
    end else begin
      total <= {1'b0, left_sum} + {1'b0, right_sum};
      difference <= $signed({1'b0, left_sum}) - $signed({1'b0, right_sum});
      measure_valid <= turn_closed & ~turn_bad & ~restart;
    end
  end

  // Low-sum check and divider start
  assign total_low = (total < radial_min) | (total == '0);
  assign difference_magnitude = difference[SW] ? -difference : difference;

  always_ff @(posedge clk_rad or negedge rst_n) begin
    if (!rst_n) begin
      radial_low <= 1'b0;
      error_negative <= 1'b0;
    end else if (measure_valid & ~restart & ~divider_busy) begin
      radial_low <= total_low;
      error_negative <= difference[SW];
    end
  end

  bpc_divider #(
    .WIDTH(SW + 1),
    .QUOTIENT_WIDTH(16)
  ) u_divider (
    .clk(clk_rad),
    .rst_n(rst_n),
    .clear(restart),
    .start(measure_valid & ~total_low & ~divider_busy),
    .numerator(difference_magnitude),
    .denominator(total),
    .busy(divider_busy),
    .done(divider_done),
    .quotient(quotient)
  );

  // Error
  assign quotient_limited = quotient[15] ? 16'h7FFF : quotient;

  always_ff @(posedge clk_rad or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      error_valid <= 1'b0;
    end else begin
      error_valid <= divider_done & ~restart;
      if (divider_done & ~restart) begin
        error <= error_negative ? -quotient_limited : quotient_limited;
      end
    end
  end

  // PI, with every sum and its saturation in separate cycles. The turn
  // period leaves time for that, and Kp and Ki come from the schedule
  // engine across the die, so they are registered here first. RADIAL_ERROR
  // shows the error together with the correction it made.
  always_ff @(posedge clk_rad or negedge rst_n) begin
    if (!rst_n) begin
      kp_held <= '0;
      ki_held <= '0;
    end else begin
      kp_held <= radial_kp;
      ki_held <= radial_ki;
    end
  end

  always_ff @(posedge clk_rad or negedge rst_n) begin
    if (!rst_n) begin
      integral_step <= '0;
      proportional_step <= '0;
      step_valid <= 1'b0;
      integral_next <= '0;
      integral_next_valid <= 1'b0;
      integral <= '0;
      proportional_held <= '0;
      integral_valid <= 1'b0;
      correction_next <= '0;
      correction_next_valid <= 1'b0;
      radial_corr <= '0;
      radial_error <= '0;
    end else if (restart) begin
      step_valid <= 1'b0;
      integral_next_valid <= 1'b0;
      integral <= '0;
      integral_valid <= 1'b0;
      correction_next_valid <= 1'b0;
      radial_corr <= '0;
    end else begin
      step_valid <= error_valid;
      integral_next_valid <= step_valid;
      integral_valid <= integral_next_valid;
      correction_next_valid <= integral_valid;
      if (error_valid) begin
        integral_step <= 24'($signed(ki_held) * error);
        proportional_step <= 24'($signed(kp_held) * error);
      end
      if (step_valid) begin
        integral_next <= 33'(integral) + 33'(integral_step);
        proportional_held <= proportional_step;
      end
      if (integral_next_valid) begin
        if (integral_next[32:31] == 2'b01) begin
          integral <= 32'h7FFF_FFFF;
        end else if (integral_next[32:31] == 2'b10) begin
          integral <= 32'h8000_0000;
        end else begin
          integral <= integral_next[31:0];
        end
      end
      if (integral_valid) begin
        correction_next <= 33'(integral) + 33'($signed({proportional_held, 8'd0}));
      end
      if (correction_next_valid) begin
        radial_error <= error;
        if (correction_next[32:31] == 2'b01) begin
          radial_corr <= 32'h7FFF_FFFF;
        end else if (correction_next[32:31] == 2'b10) begin
          radial_corr <= 32'h8000_0000;
        end else begin
          radial_corr <= correction_next[31:0];
        end
      end
    end
  end

endmodule
