module doa_sync
  import doa_pkg::*;
#(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
