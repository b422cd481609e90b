module doa_solve_engine
  import doa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        datapath_clock,
  input  logic        start,
  input  context_t    start_context,
  input  fb_t         start_fb,
  input  r5_t         start_r5,
  input  logic [7:0]  order_fraction,
  output logic        busy,
  output logic        done,
  output context_t    result_context,
  output r5_t         result_r5,
  output logic [1:0]  result_order,
  output logic        result_clamp,
  output logic [7:0]  result_quality,
  output cq_t         result_l21,
  output cq_t         result_l32,
  output cq_t         result_l43,
  output cq_t         result_h0,
  output cq_t         result_g1,
  output cq_t         result_g0
);

  localparam logic [4:0] LAST_STEP = 5'd23;
  localparam logic signed [Q_W-1:0] Q_MAX = 18'sd131071;
  localparam logic signed [Q_W-1:0] Q_MIN = -18'sd131072;

  typedef struct packed {
    logic                  clamp;
    logic signed [Q_W-1:0] value;
  } limited_t;

  typedef enum logic [1:0] {
    LOAD,
    ADD,
    SUBTRACT
  } accumulate_t;

  typedef enum logic [1:0] {
    UPDATE,
    PRODUCT_LESS,
    LESS_PRODUCT
  } combine_t;

  function automatic limited_t limit(input logic signed [39:0] value);
    limited_t result;
    result.clamp = 1'b1;
    if (value > 40'(Q_MAX)) begin
      result.value = Q_MAX;
    end else if (value < 40'(Q_MIN)) begin
      result.value = Q_MIN;
    end else begin
      result.value = value[Q_W-1:0];
      result.clamp = 1'b0;
    end
    return result;
  endfunction

  // step counter
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == LAST_STEP) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 5'd1;
    end
  end

  assign busy = step != '0;
  assign done = step == LAST_STEP;

  // matrix, factors and coefficients
  // m43 starts as c and serves as m21 until its update in step 10, and l41
  // holds f until step 5. g1 is formed in l42 and g0 in k0.
  logic signed [Q_W-1:0] m11;
  logic signed [Q_W-1:0] m22;
  logic signed [Q_W-1:0] m33;
  cq_t m31;
  cq_t m32;
  cq_t m42;
  cq_t m43;
  cq_t l21;
  cq_t l31;
  cq_t l41;
  cq_t l32;
  cq_t l42;
  cq_t l43;
  cq_t h0;
  cq_t k0;
  logic [7:0] fraction;
  logic [25:0] threshold;
  logic small2;
  logic [15:0] r1;
  logic [5:0] n1;
  logic clamp_column1;
  logic clamp_column2;
  logic clamp_column3;

  // reciprocal of the current pivot
  // The pivot stays at the input until the next one is formed, so each
  // reciprocal is valid from three steps after its pivot until then.
  logic [16:0] pivot;
  logic [15:0] mantissa;
  logic [5:0] length;
  logic signed [Q_W-1:0] reciprocal;

  always_comb begin
    if (start) begin
      pivot = start_fb.a[16:0];
    end else if (step < 5'd7) begin
      pivot = m11[16:0];
    end else if (step < 5'd14) begin
      pivot = m22[16:0];
    end else begin
      pivot = m33[16:0];
    end
  end

  doa_recip #(
    .WIDTH(17)
  ) u_recip (
    .clk(datapath_clock),
    .value(pivot),
    .mantissa(mantissa),
    .length(length)
  );

  assign reciprocal = signed'({2'b00, mantissa});

  // schedule
  // Operands are set in the step of the multiply, and the products are
  // combined and stored in the next step.
  logic signed [Q_W-1:0] factor_x [3];
  logic signed [Q_W-1:0] factor_y [3];
  accumulate_t accumulate;
  logic pair_subtract;
  combine_t pair_form;
  logic signed [Q_W-1:0] pair_base;
  combine_t single_form;
  logic signed [Q_W-1:0] single_base;
  logic signed [Q_W-1:0] pivot_m;

  always_comb begin
    if (result_order == 2'd3) begin
      pivot_m = m33;
    end else if (result_order == 2'd2) begin
      pivot_m = m22;
    end else begin
      pivot_m = m11;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      factor_x[i] = '0;
      factor_y[i] = '0;
    end
    accumulate = LOAD;
    pair_subtract = 1'b0;
    pair_form = UPDATE;
    pair_base = '0;
    single_form = UPDATE;
    single_base = '0;

    case (step)
      // order threshold
      5'd1: begin
        factor_x[0] = signed'({10'd0, fraction});
        factor_y[0] = m11;
      end

      // l21 and l31 products
      5'd3: begin
        factor_x[0] = m43.re;
        factor_y[0] = reciprocal;
        factor_x[1] = m43.im;
        factor_y[1] = reciprocal;
        factor_x[2] = m31.re;
        factor_y[2] = reciprocal;
      end

      // l31 and l41 products
      5'd4: begin
        factor_x[0] = m31.im;
        factor_y[0] = reciprocal;
        factor_x[1] = l41.re;
        factor_y[1] = reciprocal;
        factor_x[2] = l41.im;
        factor_y[2] = reciprocal;
      end

      // m22, m32 re
      5'd5: begin
        factor_x[0] = l21.re;
        factor_y[0] = m43.re;
        factor_x[1] = l21.im;
        factor_y[1] = m43.im;
        factor_x[2] = l31.re;
        factor_y[2] = m43.re;
      end

      // m32
      5'd6: begin
        factor_x[0] = l31.im;
        factor_y[0] = m43.re;
        factor_x[1] = l31.re;
        factor_y[1] = m43.im;
        factor_x[2] = l31.im;
        factor_y[2] = m43.im;
        accumulate = ADD;
        pair_base = m22;
      end

      // m42
      5'd7: begin
        factor_x[0] = l41.re;
        factor_y[0] = m43.re;
        factor_x[1] = l41.im;
        factor_y[1] = m43.im;
        factor_x[2] = l41.im;
        factor_y[2] = m43.re;
        pair_subtract = 1'b1;
        pair_base = m32.im;
        single_base = m32.re;
      end

      // m33, m42 im
      5'd8: begin
        factor_x[0] = l31.re;
        factor_y[0] = m31.re;
        factor_x[1] = l31.im;
        factor_y[1] = m31.im;
        factor_x[2] = l41.re;
        factor_y[2] = m43.im;
        accumulate = SUBTRACT;
        pair_base = m42.re;
      end

      // m43
      5'd9: begin
        factor_x[0] = l41.re;
        factor_y[0] = m31.re;
        factor_x[1] = l41.im;
        factor_y[1] = m31.im;
        factor_x[2] = l41.im;
        factor_y[2] = m31.re;
        pair_base = m33;
        single_base = m42.im;
      end

      // l32 products, m43 im
      5'd10: begin
        factor_x[0] = m32.re;
        factor_y[0] = reciprocal;
        factor_x[1] = m32.im;
        factor_y[1] = reciprocal;
        factor_x[2] = l41.re;
        factor_y[2] = m31.im;
        accumulate = SUBTRACT;
        pair_base = m43.re;
      end

      // l42 products
      5'd11: begin
        factor_x[0] = m42.re;
        factor_y[0] = reciprocal;
        factor_x[1] = m42.im;
        factor_y[1] = reciprocal;
        single_base = m43.im;
      end

      // d3, h0 re
      5'd12: begin
        factor_x[0] = l32.re;
        factor_y[0] = m32.re;
        factor_x[1] = l32.im;
        factor_y[1] = m32.im;
        factor_x[2] = l32.re;
        factor_y[2] = l21.re;
      end

      // m43 re, h0 re
      5'd13: begin
        factor_x[0] = l42.re;
        factor_y[0] = m32.re;
        factor_x[1] = l42.im;
        factor_y[1] = m32.im;
        factor_x[2] = l32.im;
        factor_y[2] = l21.im;
        accumulate = SUBTRACT;
        pair_base = m33;
      end

      // m43 im, h0 im
      5'd14: begin
        factor_x[0] = l42.im;
        factor_y[0] = m32.re;
        factor_x[1] = l42.re;
        factor_y[1] = m32.im;
        factor_x[2] = l32.re;
        factor_y[2] = l21.im;
        pair_base = m43.re;
        single_form = PRODUCT_LESS;
        single_base = l31.re;
      end

      // k0 re, h0 im
      5'd15: begin
        factor_x[0] = l42.re;
        factor_y[0] = l21.re;
        factor_x[1] = l42.im;
        factor_y[1] = l21.im;
        factor_x[2] = l32.im;
        factor_y[2] = l21.re;
        accumulate = ADD;
        pair_subtract = 1'b1;
        pair_base = m43.im;
      end

      // k0 im
      5'd16: begin
        factor_x[0] = l42.re;
        factor_y[0] = l21.im;
        factor_x[1] = l42.im;
        factor_y[1] = l21.re;
        pair_subtract = 1'b1;
        pair_form = PRODUCT_LESS;
        pair_base = l41.re;
        single_form = PRODUCT_LESS;
        single_base = l31.im;
      end

      // l43 products, quality
      5'd17: begin
        factor_x[0] = m43.re;
        factor_y[0] = reciprocal;
        factor_x[1] = m43.im;
        factor_y[1] = reciprocal;
        factor_x[2] = pivot_m;
        factor_y[2] = signed'({2'b00, r1});
        pair_form = PRODUCT_LESS;
        pair_base = l41.im;
      end

      // g1
      5'd19: begin
        factor_x[0] = l43.re;
        factor_y[0] = l32.re;
        factor_x[1] = l43.im;
        factor_y[1] = l32.im;
        factor_x[2] = l43.re;
        factor_y[2] = l32.im;
      end

      // g0 re, g1 im
      5'd20: begin
        factor_x[0] = l43.re;
        factor_y[0] = h0.re;
        factor_x[1] = l43.im;
        factor_y[1] = h0.im;
        factor_x[2] = l43.im;
        factor_y[2] = l32.re;
        accumulate = ADD;
        pair_subtract = 1'b1;
        pair_form = PRODUCT_LESS;
        pair_base = l42.re;
      end

      // g0 im
      5'd21: begin
        factor_x[0] = l43.re;
        factor_y[0] = h0.im;
        factor_x[1] = l43.im;
        factor_y[1] = h0.re;
        pair_subtract = 1'b1;
        pair_form = LESS_PRODUCT;
        pair_base = k0.re;
        single_form = PRODUCT_LESS;
        single_base = l42.im;
      end

      5'd22: begin
        pair_form = LESS_PRODUCT;
        pair_base = k0.im;
      end

      default: begin
      end
    endcase
  end

  // multipliers
  logic signed [36:0] product [3];

  always_ff @(posedge datapath_clock) begin
    product[0] <= 37'(factor_x[0] * factor_y[0]);
    product[1] <= 37'(factor_x[1] * factor_y[1]);
    case (accumulate)
      ADD: product[2] <= product[2] + 37'(factor_x[2] * factor_y[2]);
      SUBTRACT: product[2] <= product[2] - 37'(factor_x[2] * factor_y[2]);
      default: product[2] <= 37'(factor_x[2] * factor_y[2]);
    endcase
  end

  // scaling by the reciprocal
  logic [5:0] scale_shift;
  logic [5:0] quality_shift;
  limited_t scaled [3];

  assign scale_shift = {1'b0, length[4:0]} + 6'd1;
  assign quality_shift = (step == 5'd18) ? n1 + 6'd6 : scale_shift;

  always_comb begin
    scaled[0] = limit(40'(product[0] >>> scale_shift));
    scaled[1] = limit(40'(product[1] >>> scale_shift));
    scaled[2] = limit(40'(product[2] >>> quality_shift));
  end

  // combining units
  logic signed [37:0] pair_sum;
  limited_t pair_product;
  limited_t pair_result;
  limited_t single_product;
  limited_t single_result;

  always_comb begin
    pair_sum = pair_subtract ? 38'(product[0]) - 38'(product[1]) : 38'(product[0]) + 38'(product[1]);
    pair_product = limit(40'(pair_sum >>> 13));
    case (pair_form)
      PRODUCT_LESS: pair_result = limit(40'(pair_product.value) - 40'(pair_base));
      LESS_PRODUCT: pair_result = limit(40'(pair_base) - 40'(pair_product.value));
      default: pair_result = limit(40'(pair_base) - 40'(pair_sum >>> 13));
    endcase
    pair_result.clamp = pair_result.clamp | pair_product.clamp;

    single_product = limit(40'(product[2] >>> 13));
    case (single_form)
      PRODUCT_LESS: single_result = limit(40'(single_product.value) - 40'(single_base));
      default: single_result = limit(40'(single_base) - 40'(product[2] >>> 13));
    endcase
    single_result.clamp = single_result.clamp | single_product.clamp;
  end

  // order test
  logic small_pivot;
  logic signed [Q_W-1:0] test_pivot;

  assign test_pivot = (step == 5'd7) ? m22 : m33;
  assign small_pivot = test_pivot <= 18'sd32 || 27'(test_pivot) * 27'sd256 < signed'({1'b0, threshold});

  // results
  always_ff @(posedge datapath_clock) begin
    if (start) begin
      m11 <= start_fb.a;
      m22 <= start_fb.b;
      m33 <= start_fb.b;
      m31 <= start_fb.e;
      m32 <= start_fb.d;
      m42 <= start_fb.e;
      m43 <= start_fb.c;
      l41 <= start_fb.f;
      fraction <= order_fraction;
      result_context <= start_context;
      result_r5 <= start_r5;
      clamp_column1 <= 1'b0;
      clamp_column2 <= 1'b0;
      clamp_column3 <= 1'b0;
    end

    case (step)
      5'd2: begin
        threshold <= product[0][25:0];
      end

      5'd3: begin
        r1 <= mantissa;
        n1 <= length;
      end

      5'd4: begin
        l21.re <= scaled[0].value;
        l21.im <= scaled[1].value;
        l31.re <= scaled[2].value;
        clamp_column1 <= scaled[0].clamp | scaled[1].clamp | scaled[2].clamp;
      end

      5'd5: begin
        l31.im <= scaled[0].value;
        l41.re <= scaled[1].value;
        l41.im <= scaled[2].value;
        clamp_column1 <= clamp_column1 | scaled[0].clamp | scaled[1].clamp | scaled[2].clamp;
      end

      5'd6: begin
        m22 <= pair_result.value;
      end

      5'd7: begin
        m32.im <= pair_result.value;
        m32.re <= single_result.value;
        small2 <= small_pivot;
      end

      5'd8: begin
        m42.re <= pair_result.value;
      end

      5'd9: begin
        m33 <= pair_result.value;
        m42.im <= single_result.value;
      end

      5'd10: begin
        m43.re <= pair_result.value;
      end

      5'd11: begin
        l32.re <= scaled[0].value;
        l32.im <= scaled[1].value;
        m43.im <= single_result.value;
        clamp_column2 <= scaled[0].clamp | scaled[1].clamp;
      end

      5'd12: begin
        l42.re <= scaled[0].value;
        l42.im <= scaled[1].value;
        clamp_column2 <= clamp_column2 | scaled[0].clamp | scaled[1].clamp;
      end

      5'd13: begin
        m33 <= pair_result.value;
      end

      5'd14: begin
        m43.re <= pair_result.value;
        h0.re <= single_result.value;
        clamp_column2 <= clamp_column2 | single_result.clamp;
        if (m11 <= 18'sd32) begin
          result_order <= 2'd0;
        end else if (small2) begin
          result_order <= 2'd1;
        end else if (small_pivot) begin
          result_order <= 2'd2;
        end else begin
          result_order <= 2'd3;
        end
      end

      5'd15: begin
        m43.im <= pair_result.value;
      end

      5'd16: begin
        k0.re <= pair_result.value;
        h0.im <= single_result.value;
        clamp_column2 <= clamp_column2 | single_result.clamp;
        clamp_column3 <= pair_result.clamp;
      end

      5'd17: begin
        k0.im <= pair_result.value;
        clamp_column3 <= clamp_column3 | pair_result.clamp;
      end

      5'd18: begin
        l43.re <= scaled[0].value;
        l43.im <= scaled[1].value;
        clamp_column3 <= clamp_column3 | scaled[0].clamp | scaled[1].clamp;
        if (result_order == 2'd0) begin
          result_quality <= 8'd0;
        end else if (scaled[2].value > 18'sd255) begin
          result_quality <= 8'd255;
        end else begin
          result_quality <= scaled[2].value[7:0];
        end
      end

      5'd20: begin
        l42.re <= pair_result.value;
        clamp_column3 <= clamp_column3 | pair_result.clamp;
      end

      5'd21: begin
        l42.im <= single_result.value;
        k0.re <= pair_result.value;
        clamp_column3 <= clamp_column3 | single_result.clamp | pair_result.clamp;
      end

      5'd22: begin
        k0.im <= pair_result.value;
        clamp_column3 <= clamp_column3 | pair_result.clamp;
      end

      default: begin
      end
    endcase
  end

  always_comb begin
    case (result_order)
      2'd0: result_clamp = 1'b0;
      2'd1: result_clamp = clamp_column1;
      2'd2: result_clamp = clamp_column1 | clamp_column2;
      default: result_clamp = clamp_column1 | clamp_column2 | clamp_column3;
    endcase
  end

  assign result_l21 = l21;
  assign result_l32 = l32;
  assign result_l43 = l43;
  assign result_h0 = h0;
  assign result_g1 = l42;
  assign result_g0 = k0;

endmodule
