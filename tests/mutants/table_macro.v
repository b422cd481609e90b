// function of the kit's 512x16 single-port macro with A_BIST_EN low, as the design ties it
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [15:0] A_DIN,
  input A_DLY, output reg [15:0] A_DOUT, input [15:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [15:0] A_BIST_DIN, input [15:0] A_BIST_BM
);
  reg [15:0] memory [0:511];
  wire [15:0] written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= written;
      if (A_REN)
        A_DOUT <= written;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end
endmodule
