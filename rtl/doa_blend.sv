// One product of the table interpolation T0 (512 - f) + T1 f, added to the held first product on the second.
// Synthesis keeps this module as a border with fixed ports (doc/plan.rst, Arithmetic kept apart).
module doa_blend (
  input  logic signed [15:0] sample,
  input  logic signed [10:0] weight,
  input  logic               second,
  input  logic signed [26:0] held,
  output logic signed [26:0] blend
);

  logic signed [26:0] product;

  assign product = sample * weight;
  assign blend = second ? product + held : product;

endmodule
