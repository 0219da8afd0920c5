// Phase history memory, 512 x 32 two-port macro with both BIST ports.
// The macro's clock-to-output leaves little over 1 ns at the slow corner, so
// BIST read data is registered raw and compared in the next cycle.
module bpc_sram_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_dout,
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

  logic        a_functional_men;
  logic        a_functional_ren;
  logic        b_functional_men;
  logic        b_functional_ren;
  logic        bist_enable;
  logic        a_bist_men;
  logic        b_bist_men;
  logic        a_bist_read;
  logic        b_bist_read;
  logic        a_check;
  logic        b_check;
  logic        expect_held;
  logic [31:0] a_data;
  logic [31:0] b_data;
  logic        a_data_clk;
  logic        b_data_clk;

  // functional ports
  assign a_functional_men = a_men & ~mbist_hold;
  assign a_functional_ren = ~a_wen;
  assign b_functional_men = b_men & ~mbist_hold;
  assign b_functional_ren = ~b_wen;

  // BIST port select
  assign a_bist_men = mbist_men & ~mbist_port_b;
  assign b_bist_men = mbist_men & mbist_port_b;

  // BIST enable and read compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      a_bist_read <= 1'b0;
      b_bist_read <= 1'b0;
      a_check <= 1'b0;
      b_check <= 1'b0;
      expect_held <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist_enable <= mbist_enable;
      a_bist_read <= a_bist_men & mbist_ren;
      b_bist_read <= b_bist_men & mbist_ren;
      a_check <= mbist_check & a_bist_read;
      b_check <= mbist_check & b_bist_read;
      expect_held <= mbist_expect;
      mbist_fail <= (a_check & (|(a_data ^ {32{expect_held}}))) | (b_check & (|(b_data ^ {32{expect_held}})));
    end
  end

  // Read data is captured only in the cycle after a BIST read of its port,
  // which is the only time the compare uses it. Functional reads leave these
  // registers unclocked.
  bpc_clock_gate a_data_gate (
    .clk         (clk),
    .enable      (a_bist_read),
    .test_enable (scan_en),
    .gated_clk   (a_data_clk)
  );

  bpc_clock_gate b_data_gate (
    .clk         (clk),
    .enable      (b_bist_read),
    .test_enable (scan_en),
    .gated_clk   (b_data_clk)
  );

  always_ff @(posedge a_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_data <= '0;
    end else begin
      a_data <= a_dout;
    end
  end

  always_ff @(posedge b_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_data <= '0;
    end else begin
      b_data <= b_dout;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_functional_men),
    .A_WEN       (a_wen),
    .A_REN       (a_functional_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (mbist_wen),
    .A_BIST_REN  (mbist_ren),
    .A_BIST_ADDR (mbist_addr),
    .A_BIST_DIN  ({32{mbist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_functional_men),
    .B_WEN       (b_wen),
    .B_REN       (b_functional_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (mbist_wen),
    .B_BIST_REN  (mbist_ren),
    .B_BIST_ADDR (mbist_addr),
    .B_BIST_DIN  ({32{mbist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
