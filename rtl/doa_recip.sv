module doa_recip
  import doa_pkg::*;
#(
  parameter int WIDTH = 40
) (
  input  logic clk,
  input  logic [WIDTH-1:0] value,
  output logic [15:0] mantissa,
  output logic [5:0] length
);

  localparam int LEVELS = $clog2(WIDTH > 17 ? WIDTH : 17);
  localparam int PADDED = 1 << LEVELS;

  localparam logic [14:0] SEED [64] = '{
    15'd32514, 15'd32018, 15'd31536, 15'd31069, 15'd30615, 15'd30175, 15'd29747, 15'd29331,
    15'd28926, 15'd28533, 15'd28150, 15'd27777, 15'd27414, 15'd27060, 15'd26715, 15'd26379,
    15'd26052, 15'd25732, 15'd25420, 15'd25116, 15'd24818, 15'd24528, 15'd24245, 15'd23967,
    15'd23697, 15'd23432, 15'd23173, 15'd22920, 15'd22672, 15'd22429, 15'd22192, 15'd21960,
    15'd21732, 15'd21509, 15'd21291, 15'd21077, 15'd20867, 15'd20662, 15'd20460, 15'd20262,
    15'd20068, 15'd19878, 15'd19692, 15'd19508, 15'd19329, 15'd19152, 15'd18979, 15'd18809,
    15'd18641, 15'd18477, 15'd18316, 15'd18157, 15'd18001, 15'd17848, 15'd17697, 15'd17549,
    15'd17404, 15'd17261, 15'd17120, 15'd16981, 15'd16845, 15'd16710, 15'd16578, 15'd16448
  };

  // leading zero normalisation
  logic [PADDED-1:0] stage [LEVELS+1];
  logic [LEVELS-1:0] zeros;

  assign stage[LEVELS] = PADDED'(value) << (PADDED - WIDTH);

  for (genvar level = LEVELS - 1; level >= 0; level--) begin : g_normalise
    assign zeros[level] = ~|stage[level+1][PADDED-1 -: (1 << level)];
    assign stage[level] = zeros[level] ? stage[level+1] << (1 << level) : stage[level+1];
  end

  // seed lookup
  logic [15:0] normal_q;
  logic [14:0] seed_q;
  logic [5:0] length_q;

  always_ff @(posedge clk) begin
    normal_q <= stage[0][PADDED-2 -: 16];
    seed_q <= SEED[stage[0][PADDED-2 -: 6]];
    length_q <= |value ? 6'(WIDTH - zeros) : 6'd0;
  end

  // first newton product
  // t = (m r0) >> 16 stays within 254 of 2^15 for every m, so only its
  // low nine bits are kept and the product is formed to 25 bits.
  logic [24:0] product;
  logic signed [8:0] offset_q;
  logic [14:0] seed_d;
  logic [5:0] length_d;

  assign product = 25'({1'b1, normal_q} * seed_q);

  always_ff @(posedge clk) begin
    offset_q <= signed'(product[24:16]);
    seed_d <= seed_q;
    length_d <= length_q;
  end

  // correction, r = 2 r0 - ((t r0) >> 15) = r0 - ((t - 2^15) r0 >>> 15)
  logic signed [24:0] correction;

  assign correction = offset_q * signed'({1'b0, seed_d});

  always_ff @(posedge clk) begin
    mantissa <= 16'({1'b0, seed_d} - 16'(correction >>> 15));
    length <= length_d;
  end

endmodule
