// models.sv: behavioural stand-ins for the SRAM macro and the clock gate,
// for compare.sv only. The macro starts with random contents.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY,
  output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN,
  input A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [7:0] B_ADDR, input [31:0] B_DIN, input B_DLY,
  output logic [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN, input B_BIST_WEN,
  input B_BIST_REN, input [7:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
  logic [31:0] mem [256];
  assign A_DOUT = '0;
  initial for (int i = 0; i < 256; i++) mem[i] = $urandom;
  always @(posedge A_CLK) if (A_MEN && A_WEN) mem[A_ADDR] <= A_DIN;
  always @(posedge B_CLK) if (B_MEN && B_REN) B_DOUT <= mem[B_ADDR];
endmodule
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic en;
  always_latch if (!CLK) en = GATE | SCE;
  assign GCLK = CLK & en;
endmodule
