// Quarter-wave sine memory, 512 x 16 one-port macro with its BIST port
module bpc_sram_sine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [15:0] wdata,
  output logic [15:0] dout,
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
  output logic        mbist_fail
);

  logic functional_men;
  logic functional_ren;
  logic bist_enable;
  logic bist_men;
  logic bist_read;
  logic check;
  logic [7:0] pair_mismatch;
  logic compare_clk;

  // functional port
  assign functional_men = men & ~mbist_hold;
  assign functional_ren = ~wen;

  // port B pass tests only the two-port macros
  assign bist_men = mbist_men & ~mbist_port_b;

  // BIST enable and read compare. The macro's clock-to-output leaves about
  // 1 ns at the slow corner, so only a two-bit compare is registered behind
  // it and the reduce follows a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_read <= 1'b0;
      check <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist_enable <= mbist_enable;
      bist_read <= bist_men & mbist_ren;
      check <= mbist_check & bist_read;
      mbist_fail <= check & (|pair_mismatch);
    end
  end

  // The pair compare is clocked only in the cycle after a BIST read, which
  // is the only time check can follow it, so functional reads leave it idle.
  bpc_clock_gate compare_gate (
    .clk         (clk),
    .enable      (bist_read),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_mismatch <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        pair_mismatch[p] <= |(dout[2*p +: 2] ^ {2{mbist_expect}});
      end
    end
  end

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (functional_men),
    .A_WEN       (wen),
    .A_REN       (functional_ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (mbist_wen),
    .A_BIST_REN  (mbist_ren),
    .A_BIST_ADDR (mbist_addr),
    .A_BIST_DIN  ({16{mbist_data}}),
    .A_BIST_BM   ({16{1'b1}})
  );

endmodule
