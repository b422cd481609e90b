// Block normalisation of a row-5 entry: (v << 15) >>> n.
// No row-5 part exceeds m5 in magnitude, so it fits 16 bits after its shift and needs no saturation.
// Synthesis keeps this module as a border with fixed ports (doc/plan.rst, Arithmetic kept apart).
module doa_scale_r5 (
  input  logic signed [31:0] value,
  input  logic        [5:0]  length,
  output logic signed [15:0] scaled
);

  logic signed [46:0] shifted;
  logic signed [46:0] wide;

  assign shifted = 47'(value) <<< 15;
  assign wide = shifted >>> length;
  assign scaled = wide[15:0];

endmodule
