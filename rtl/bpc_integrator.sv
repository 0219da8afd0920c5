// Window integrators for the eight mixer outputs and the banks that feed the
// vector CORDIC. A sample flagged as a window start restarts the sums, and
// only the first 256 samples of a window are added. On the last sample of a
// window the sums, shifted down by 6 bits, are loaded with the window tag into
// the holding bank, which issues the beam, gap, left and right phasors on four
// consecutive cycles. A window that ends before the holding bank has reached
// its last phasor waits in a second bank and is issued right after it. A
// window that ends while another still waits is dropped, and the waiting one
// is marked invalid, so that the decimator and the radial loop skip the block
// and the turn of both.
module bpc_integrator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0][23:0] mix_product,
  input  logic             mix_start,
  input  logic             mix_end,
  input  logic [3:0]       mix_bucket,
  input  logic [2:0]       mix_turn,
  input  logic             mix_valid,
  output logic             issue_valid,
  output logic [25:0]      issue_x,
  output logic [25:0]      issue_y,
  output logic [9:0]       issue_tag
);

  localparam int WINDOW_LIMIT = 256;

  logic [7:0][31:0] sum;
  logic [7:0][31:0] sum_next;
  logic [8:0]       count;
  logic             counted;
  logic [3:0][25:0] load_x;
  logic [3:0][25:0] load_y;
  logic [3:0][25:0] hold_x;
  logic [3:0][25:0] hold_y;
  logic [7:0]       hold_tag;
  logic [2:0]       remaining;
  logic             hold_free;
  logic [3:0][25:0] wait_x;
  logic [3:0][25:0] wait_y;
  logic [7:0]       wait_tag;
  logic             waiting;
  logic             take_dump;
  logic             take_waiting;
  logic             overflow;
  logic [1:0]       kind;

  assign counted = mix_start | (count < 9'(WINDOW_LIMIT));

  // Accumulators
  // The window start selects after the adder, so that this wide fanout
  // does not sit in front of the carry chain.
  for (genvar k = 0; k < 8; k++) begin : g_sum
    logic [31:0] product;
    logic [31:0] addend;

    assign product = {{8{mix_product[k][23]}}, mix_product[k]};
    assign addend = (count < 9'(WINDOW_LIMIT)) ? product : '0;
    assign sum_next[k] = mix_start ? product : sum[k] + addend;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
      count <= '0;
    end else begin
      sum <= sum_next;
      if (mix_start) begin
        count <= 9'd1;
      end else if (counted) begin
        count <= count + 9'd1;
      end
    end
  end

  // Holding bank, shifted down one phasor per issue
  for (genvar c = 0; c < 4; c++) begin : g_load
    assign load_x[c] = sum_next[2*c][31:6];
    assign load_y[c] = sum_next[2*c+1][31:6];
  end

  // The bank is free in the cycle of its last issue. The dump select comes
  // from flops only and sits last in front of the bank, behind the adders.
  // The bank shifts on when empty, because its last shift leaves all four
  // entries equal and a further shift changes nothing.
  assign hold_free = remaining <= 3'd1;
  assign take_dump = mix_end & hold_free & ~waiting;
  assign take_waiting = waiting & hold_free;
  assign overflow = mix_end & waiting & ~hold_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_x <= '0;
      hold_y <= '0;
      hold_tag <= '0;
      remaining <= '0;
    end else if (take_dump) begin
      hold_x <= load_x;
      hold_y <= load_y;
      hold_tag <= {mix_bucket, mix_turn, mix_valid};
      remaining <= 3'd4;
    end else if (take_waiting) begin
      hold_x <= wait_x;
      hold_y <= wait_y;
      hold_tag <= wait_tag;
      remaining <= 3'd4;
    end else begin
      hold_x <= {hold_x[3], hold_x[3:1]};
      hold_y <= {hold_y[3], hold_y[3:1]};
      if (remaining != '0) begin
        remaining <= remaining - 3'd1;
      end
    end
  end

  // Waiting bank
  // A window shorter than 4 samples leaves a backlog of at most 3 cycles,
  // which the following windows of at least 5 samples work off. Writes of
  // WINDOW_PHASE closer together can end a window while another still
  // waits. The holding bank then issues its window to the end, the new
  // window is dropped, and the waiting window keeps its place with the
  // valid bit of its tag cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_x <= '0;
      wait_y <= '0;
      wait_tag <= '0;
      waiting <= 1'b0;
    end else begin
      if (mix_end & (waiting == hold_free)) begin
        wait_x <= load_x;
        wait_y <= load_y;
        wait_tag <= {mix_bucket, mix_turn, mix_valid};
      end else if (overflow) begin
        wait_tag[0] <= 1'b0;
      end
      waiting <= mix_end ? (waiting | ~hold_free) : (waiting & ~hold_free);
    end
  end

  // Issue port
  assign kind = 2'(3'd4 - remaining);
  assign issue_valid = remaining != '0;
  assign issue_x = hold_x[0];
  assign issue_y = hold_y[0];
  assign issue_tag = {kind, hold_tag};

endmodule
