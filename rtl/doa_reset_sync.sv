module doa_reset_sync
  import doa_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // the reset pin drives the flops directly while scan shifts
  assign sync_reset_n = scan_mode ? reset_n : release_n;

endmodule
