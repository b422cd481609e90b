// One part of x_i conj(x_j) for the covariance unit.
// An imaginary part subtracts the second product as ~second x_j.q + x_j.q, so that one tree serves both.
// Synthesis keeps this module as a border with fixed ports, so that its arithmetic is proved on its own
// (doc/plan.rst, Arithmetic kept apart).
module doa_part
  import doa_pkg::*;
(
  input  logic signed [15:0] first,
  input  logic signed [15:0] second,
  input  sample_t            column,
  input  logic               subtract,
  output logic signed [28:0] part
);

  logic signed [15:0] second_signed;
  logic signed [32:0] total;

  assign second_signed = subtract ? ~second : second;
  assign total = 33'(first * column.i) + 33'(second_signed * column.q) + (subtract ? 33'(column.q) : 33'sd0);
  assign part = total[32:4];

endmodule
