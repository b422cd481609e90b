module doa_sram_sum
  import doa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_request,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_request,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_q;
  logic        read_q;
  logic        read_pending;
  logic [8:0]  write_address_q;
  logic [8:0]  read_address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_dout;

  // controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_q <= write_request;
      read_q <= read_request;
      read_pending <= read_q & ~scan_en;
    end
  end

  // addresses and write data
  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
    read_address_q <= read_address;
  end

  // port a writes, port b reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_q & ~scan_en),
    .A_WEN(write_q),
    .A_REN(1'b0),
    .A_ADDR(write_address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_q & ~scan_en),
    .B_WEN(1'b0),
    .B_REN(read_q),
    .B_ADDR(read_address_q),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // read data at the pins
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
