module doa_result
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     result_valid,
  input  context_t                 result_context,
  input  logic [1:0]               result_order,
  input  logic signed [2:0][15:0] result_angles,
  input  logic                     result_clamp,
  input  logic [7:0]               result_quality,
  output logic                     res_valid,
  output logic [63:0]              res_data
);

  // count and quality rules
  logic [1:0]  count;
  logic [7:0]  quality;
  logic [47:0] angles;

  assign count = (result_context.full & ~result_context.repeated) ? result_order : 2'd0;
  assign quality = ((count == 2'd0) | result_clamp) ? 8'd0 : result_quality;
  assign angles[15:0] = (count > 2'd0) ? result_angles[0] : 16'd0;
  assign angles[31:16] = (count > 2'd1) ? result_angles[1] : 16'd0;
  assign angles[47:32] = (count > 2'd2) ? result_angles[2] : 16'd0;

  // packed word waits for the output edge, less the root unit's collect cycle
  localparam int PAD = 2 - collect_cycles(SLOT_CYCLES);

  logic             gated_clock;
  logic [63:0]      word_q;
  logic [PAD-1:0]   valid_delay;

  doa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    word_q <= {result_context.group, quality, count, angles};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      res_valid <= 1'b0;
      res_data <= 64'd0;
    end else begin
      valid_delay <= PAD'({valid_delay, result_valid});
      res_valid <= valid_delay[PAD-1];
      if (valid_delay[PAD-1]) begin
        res_data <= word_q;
      end
    end
  end

endmodule
