// Per-bunch gain, product sum and scheduled loop gain of the phase loop.
// Each filter result y of bunch b is stored as p_b = sat28((g_b y) >>> 22),
// held at zero while the bunch is inactive and cleared by a rise of the
// phase loop enable or by memory BIST. S is an adder tree over the stored
// products of the active bunches, and c_phi = sat32((S G) >>> 12) follows S
// and the scheduled gain G.
module bpc_phase_gain
  import bpc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_filt,
  input  logic                    clk_bus,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    reg_write,
  input  logic                    reg_read,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             gain_reg_rdata,
  input  logic                    result_valid,
  input  logic [3:0]              result_bunch,
  input  logic [FILTER_WIDTH-1:0] result_value,
  input  logic [3:0]              harmonic_minus1,
  input  logic [15:0]             bunch_enable,
  input  logic                    phase_loop_enable,
  input  logic                    bist_active,
  input  logic                    reg_access_seen,
  input  logic                    schedule_changed,
  input  logic [15:0]             phase_gain,
  output logic [31:0]             phase_corr,
  output logic                    gain_busy
);

  localparam int PW = PRODUCT_WIDTH;

  logic [15:0][15:0]   gain;
  logic [15:0][PW-1:0] stored;
  logic [15:0]         active_decoded;
  logic [15:0]         active;
  logic [15:0]         stored_load;
  logic                phase_loop_enable_seen;
  logic                clear_all;

  logic [15:0]        gain_picked;
  logic [2:0][50:0]   scale_partial;
  logic [15:0][50:0]  scale_term;
  logic [2:0][50:0]   scale_digit;
  logic               scale_valid;
  logic [3:0]         scale_bunch;
  logic signed [59:0] scaled_full;
  logic [37:0]        scaled;
  logic               scaled_valid;
  logic [3:0]         scaled_bunch;
  logic               product_over;
  logic               product_under;
  logic [PW-1:0]      product_new;

  logic [7:0][28:0]   pair_sum;
  logic [3:0][29:0]   quarter_sum;
  logic [1:0][30:0]   half_sum;
  logic [31:0]        product_sum;
  logic [31:0]        sum_held;
  logic [15:0]        gain_held;
  logic [2:0][38:0]   loop_partial;
  logic [15:0][38:0]  loop_term;
  logic [2:0][38:0]   loop_digit;
  logic signed [47:0] loop_full;
  logic [35:0]        loop_scaled;
  logic               loop_over;
  logic               loop_under;

  logic [15:0] phase_gain_seen;
  logic        settle_start;
  logic        settle_started;
  logic [3:0]  settle_count;

  // Active bunches. The mask is registered because the register bank sits
  // across the die from the pair sum. A write of BUNCH_ENABLE or HARMONIC
  // reaches it one cycle late, on the clk_filt edge that reg_access_seen opens.
  for (genvar b = 0; b < 16; b++) begin : g_active
    assign active_decoded[b] = bunch_enable[b] & (4'(b) <= harmonic_minus1);
  end

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= active_decoded;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_loop_enable_seen <= 1'b0;
    end else begin
      phase_loop_enable_seen <= phase_loop_enable;
    end
  end

  assign clear_all = bist_active | (phase_loop_enable & ~phase_loop_enable_seen);

  // Gains
  for (genvar b = 0; b < 16; b++) begin : g_gain
    logic        gain_clock;
    logic [15:0] value;

    bpc_clock_gate u_gate (
      .clk(clk_bus),
      .enable(reg_write & (reg_addr == 8'h10 + 8'(b))),
      .test_enable(scan_en),
      .gated_clk(gain_clock)
    );

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= reg_wdata[15:0];
      end
    end

    assign gain[b] = value;
  end

  // Gain multiply, g split into digits of 6, 6 and 4 bits. The filter sets
  // result_bunch a cycle before the result, so the gain is picked ahead of
  // the multiply.
  //
  // Each digit product is written as a sum of shifted copies of y. The sum
  // maps onto a carry-save tree and one prefix adder, while a product
  // operator would get the Booth mapper's ripple-carry adder.
  for (genvar j = 0; j < 16; j++) begin : g_scale_term
    assign scale_term[j] = gain_picked[j] ? (51'($signed(result_value)) << (j % 6)) : '0;
  end

  assign scale_digit[0] = scale_term[0] + scale_term[1] + scale_term[2] + scale_term[3] + scale_term[4] + scale_term[5];
  assign scale_digit[1] = scale_term[6] + scale_term[7] + scale_term[8] + scale_term[9] + scale_term[10] + scale_term[11];
  assign scale_digit[2] = scale_term[12] + scale_term[13] + scale_term[14] - scale_term[15];

  assign scaled_full = ($signed(scale_partial[2]) <<< 12) + ($signed(scale_partial[1]) <<< 6) + $signed(scale_partial[0]);

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      gain_picked <= '0;
      scale_partial <= '0;
      scale_valid <= 1'b0;
      scale_bunch <= '0;
      scaled <= '0;
      scaled_valid <= 1'b0;
      scaled_bunch <= '0;
    end else begin
      gain_picked <= gain[result_bunch];
      scale_valid <= result_valid;
      scaled_valid <= scale_valid;
      if (result_valid) begin
        scale_partial <= scale_digit;
        scale_bunch <= result_bunch;
      end
      if (scale_valid) begin
        scaled <= scaled_full[59:22];
        scaled_bunch <= scale_bunch;
      end
    end
  end

  // Stored products
  assign product_over = ~scaled[37] & (|scaled[36:PW-1]);
  assign product_under = scaled[37] & ~(&scaled[36:PW-1]);
  assign product_new = product_over ? {1'b0, {(PW-1){1'b1}}} : (product_under ? {1'b1, {(PW-1){1'b0}}} : scaled[PW-1:0]);

  for (genvar b = 0; b < 16; b++) begin : g_stored
    logic          zero;
    logic          update;
    logic          stored_clock;
    logic [PW-1:0] value;

    assign zero = clear_all | ~active[b];
    assign update = scaled_valid & (scaled_bunch == 4'(b));
    assign stored_load[b] = zero ? (value != '0) : update;

    bpc_clock_gate u_gate (
      .clk(clk_filt),
      .enable(stored_load[b]),
      .test_enable(scan_en),
      .gated_clk(stored_clock)
    );

    always_ff @(posedge stored_clock or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= zero ? '0 : product_new;
      end
    end

    assign stored[b] = value;
  end

  // Product sum over the active bunches, one adder level a cycle
  for (genvar i = 0; i < 8; i++) begin : g_pair
    logic signed [28:0] first;
    logic signed [28:0] second;

    assign first = active[2*i] ? 29'($signed(stored[2*i])) : 29'sd0;
    assign second = active[2*i+1] ? 29'($signed(stored[2*i+1])) : 29'sd0;

    always_ff @(posedge clk_filt or negedge rst_n) begin
      if (!rst_n) begin
        pair_sum[i] <= '0;
      end else begin
        pair_sum[i] <= first + second;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_ff @(posedge clk_filt or negedge rst_n) begin
      if (!rst_n) begin
        quarter_sum[q] <= '0;
      end else begin
        quarter_sum[q] <= 30'($signed(pair_sum[2*q])) + 30'($signed(pair_sum[2*q+1]));
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk_filt or negedge rst_n) begin
      if (!rst_n) begin
        half_sum[h] <= '0;
      end else begin
        half_sum[h] <= 31'($signed(quarter_sum[2*h])) + 31'($signed(quarter_sum[2*h+1]));
      end
    end
  end

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
    end else begin
      product_sum <= 32'($signed(half_sum[0])) + 32'($signed(half_sum[1]));
    end
  end

  // Scheduled loop gain, G split like g. G comes from the schedule engine
  // across the die, so both operands are registered here before the multiply.
  for (genvar j = 0; j < 16; j++) begin : g_loop_term
    assign loop_term[j] = gain_held[j] ? (39'($signed(sum_held)) << (j % 6)) : '0;
  end

  assign loop_digit[0] = loop_term[0] + loop_term[1] + loop_term[2] + loop_term[3] + loop_term[4] + loop_term[5];
  assign loop_digit[1] = loop_term[6] + loop_term[7] + loop_term[8] + loop_term[9] + loop_term[10] + loop_term[11];
  assign loop_digit[2] = loop_term[12] + loop_term[13] + loop_term[14] - loop_term[15];

  assign loop_full = ($signed(loop_partial[2]) <<< 12) + ($signed(loop_partial[1]) <<< 6) + $signed(loop_partial[0]);
  assign loop_over = ~loop_scaled[35] & (|loop_scaled[34:31]);
  assign loop_under = loop_scaled[35] & ~(&loop_scaled[34:31]);

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      sum_held <= '0;
      gain_held <= '0;
      loop_partial <= '0;
      loop_scaled <= '0;
      phase_corr <= '0;
    end else begin
      sum_held <= product_sum;
      gain_held <= phase_gain;
      loop_partial <= loop_digit;
      loop_scaled <= loop_full[47:12];
      if (loop_over) begin
        phase_corr <= 32'h7FFF_FFFF;
      end else if (loop_under) begin
        phase_corr <= 32'h8000_0000;
      end else begin
        phase_corr <= loop_scaled[31:0];
      end
    end
  end

  // Clock request. The sum and loop-gain pipeline runs for a few cycles
  // after any change of a product, the active set or G, so S and c_phi
  // settle even while the detector and the phase loop are off. A new active
  // set is found in the cycle before the mask loads it, because nothing else
  // opens clk_filt for the pair sum's edge in the cycle after.
  assign settle_start = (stored_load != '0) | (active_decoded != active) | (phase_gain != phase_gain_seen);

  always_ff @(posedge clk_filt or negedge rst_n) begin
    if (!rst_n) begin
      phase_gain_seen <= '0;
    end else begin
      phase_gain_seen <= phase_gain;
    end
  end

  // The settle lasts ten cycles from the edge that samples settle_start.
  // settle_started holds that first cycle, and the count takes the other nine
  // from the next edge, so that the comparisons, which come from the register
  // bank across the die, end at a flop and not in the count's load and
  // decrement. The request settle_started | (settle_count != 0) is high in the
  // same cycles as a count loaded with ten at the first edge would be.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_started <= 1'b0;
    end else begin
      settle_started <= settle_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settle_started) begin
      settle_count <= 4'd9;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  // The clock request leaves out the comparisons of settle_start, which
  // would make it too slow for the root gate. Each of them can only turn true
  // in a cycle that BIST, a register access just before, a change of G or a
  // new product already covers.
  assign gain_busy = result_valid | scale_valid | scaled_valid | settle_started | (settle_count != '0) | bist_active | reg_access_seen | schedule_changed;

  // Register reads
  always_ff @(posedge clk_bus or negedge rst_n) begin
    if (!rst_n) begin
      gain_reg_rdata <= '0;
    end else if (!reg_read) begin
      gain_reg_rdata <= '0;
    end else if (reg_addr[7:4] == 4'h1) begin
      gain_reg_rdata <= {16'd0, gain[reg_addr[3:0]]};
    end else if (reg_addr[7:4] == 4'h2) begin
      gain_reg_rdata <= active[reg_addr[3:0]] ? 32'($signed(stored[reg_addr[3:0]])) : '0;
    end else if (reg_addr == 8'h30) begin
      gain_reg_rdata <= product_sum;
    end else begin
      gain_reg_rdata <= '0;
    end
  end

endmodule
