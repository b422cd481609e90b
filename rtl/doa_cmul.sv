// The angle unit's complex product a b, as the real and imaginary sums of four 18 x 18 products.
// Synthesis keeps this module as a border with fixed ports (doc/plan.rst, Arithmetic kept apart).
module doa_cmul
  import doa_pkg::*;
(
  input  cq_t                a,
  input  cq_t                b,
  output logic signed [36:0] re,
  output logic signed [36:0] im
);

  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;

  assign product_rr = a.re * b.re;
  assign product_ii = a.im * b.im;
  assign product_ri = a.re * b.im;
  assign product_ir = a.im * b.re;

  assign re = 37'(product_rr) - 37'(product_ii);
  assign im = 37'(product_ri) + 37'(product_ir);

endmodule
