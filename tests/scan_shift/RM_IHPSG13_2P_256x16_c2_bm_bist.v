// SRAM stand-in for the scan shift test

// The read data is held low. No scan chain passes through a macro, and one
// that did would break here and fail the test.
module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  assign A_DOUT = 16'd0;
  assign B_DOUT = 16'd0;

endmodule
