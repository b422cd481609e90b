module doa_sram_table
  import doa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_pending;
  logic [8:0]  address_q;
  logic [15:0] write_data_q;
  logic [15:0] macro_dout;

  // controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request & write;
      read_pending <= enable_q & ~write_q & ~scan_en;
    end
  end

  // address and write data
  always_ff @(posedge clk) begin
    if (request) begin
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable_q & ~scan_en),
    .A_WEN(write_q),
    .A_REN(~write_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(16'd0),
    .A_BIST_BM(16'd0)
  );

  // read data at the pins
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
