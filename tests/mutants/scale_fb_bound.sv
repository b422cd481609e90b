// Survivor 17 of the mutant check sets bit 42 of the operand of the stream shifter's lower
// saturation compare (doa_scale_fb.sv). ok holds if, for every operand v and length n with
// n <= 33 and |v| < (2^n << SLACK) + 8, the shifter and its mutant copy give the same result.
// SLACK = 0 is the bound of runs/bench.rst, which the bench's shifter probe checks; a SLACK
// large enough to reach 2^42 must give a counterexample.
module scale_fb_bound #(
  parameter int SLACK = 0
) (
  input  logic signed [32:0] value,
  input  logic        [5:0]  length,
  output logic               ok
);

  logic signed [17:0] golden;
  logic signed [17:0] mutant;
  logic        [33:0] magnitude;
  logic        [41:0] bound;

  doa_scale_fb u_golden (.value(value), .length(length), .scaled(golden));
  doa_scale_fb_mutant u_mutant (.value(value), .length(length), .scaled(mutant));

  assign magnitude = value[32] ? 34'(-35'(value)) : 34'(value);
  assign bound = (42'd1 << length << SLACK) + 42'd8;
  assign ok = (length > 6'd33) || (42'(magnitude) >= bound) || (golden == mutant);

endmodule
