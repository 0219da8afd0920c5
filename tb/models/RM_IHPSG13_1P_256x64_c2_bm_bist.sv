// Ramp table macro, 256 x 64 one-port
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, input [7:0] A_ADDR, input [63:0] A_DIN, A_BM, output [63:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, A_BIST_BM
);
  bpc_sram_model #(.ADDR_BITS(8), .DATA_BITS(64)) u_model (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DOUT, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);
endmodule
