// Response encoder: splits each response item into 16-bit words, most
// significant first, and flags the final word of a response
module bpc_response_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        response_valid,
  input  logic [63:0] response_data,
  input  logic [2:0]  response_words,
  input  logic        response_last,
  input  logic        response_soon,
  output logic        response_ready,
  output logic        tx_push,
  output logic [16:0] tx_word,
  input  logic        tx_full
);

  logic        busy;
  logic [63:0] shift;
  logic [2:0]  words_left;
  logic        last_item;
  logic [63:0] aligned;
  logic        encoder_clk;

  assign response_ready = ~busy;
  assign tx_push = busy & ~tx_full;
  assign tx_word = {last_item & (words_left == 3'd1), shift[63:48]};

  // left-align the item so that its first word is on top
  always_comb begin
    case (response_words)
      3'd1:    aligned = {response_data[15:0], 48'd0};
      3'd2:    aligned = {response_data[31:0], 32'd0};
      default: aligned = response_data;
    endcase
  end

  // clocked while busy or while the decoder is in a responding state
  bpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | response_soon),
    .test_enable (scan_en),
    .gated_clk   (encoder_clk)
  );

  always_ff @(posedge encoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      shift <= '0;
      words_left <= '0;
      last_item <= 1'b0;
    end else if (~busy & response_valid) begin
      busy <= 1'b1;
      shift <= aligned;
      words_left <= response_words;
      last_item <= response_last;
    end else if (tx_push) begin
      shift <= {shift[47:0], 16'd0};
      words_left <= words_left - 3'd1;
      busy <= words_left != 3'd1;
    end
  end

endmodule
