// Block normalisation of a forward-backward entry: (v << 17) >>> n, saturated to 18 bits.
// v >>> (n - 17) and v << (17 - n) are both (v << 17) >>> n, so one right shift by the length serves.
// Synthesis keeps this module as a border with fixed ports (doc/plan.rst, Arithmetic kept apart).
module doa_scale_fb (
  input  logic signed [32:0] value,
  input  logic        [5:0]  length,
  output logic signed [17:0] scaled
);

  logic signed [49:0] shifted;
  logic signed [49:0] wide;

  assign shifted = 50'(value) <<< 17;
  assign wide = shifted >>> length;

  always_comb begin
    if (wide > 50'sd131071) begin
      scaled = 18'sd131071;
    end else if (wide < -50'sd131072) begin
      scaled = -18'sd131072;
    end else begin
      scaled = wide[17:0];
    end
  end

endmodule
