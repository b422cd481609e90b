module doa_root_engine
  import doa_pkg::*;
(
  input  logic       clk,
  input  logic       gated_clock,
  input  logic       rst_n,
  input  logic       start,
  input  context_t   start_context,
  input  logic [1:0] start_order,
  input  cq_t  [2:0] start_coef,
  input  logic       start_clamp,
  input  logic [7:0] start_quality,
  input  r5_t        start_r5,
  input  cq_t  [2:0] start_seeds,
  output logic       busy,
  output logic       done,
  output context_t   done_context,
  output logic [1:0] done_order,
  output cq_t  [2:0] done_roots,
  output logic       done_clamp,
  output logic [7:0] done_quality,
  output r5_t        done_r5
);

  // phases of one newton step
  localparam logic [3:0] DIFFERENCE = 4'd1;
  localparam logic [3:0] CROSS = 4'd2;
  localparam logic [3:0] SQUARE = 4'd3;
  localparam logic [3:0] OUTER = 4'd4;
  localparam logic [3:0] OUTER_SUM = 4'd5;
  localparam logic [3:0] INNER = 4'd6;
  localparam logic [3:0] INNER_SUM = 4'd7;
  localparam logic [3:0] NUMERATOR = 4'd8;
  localparam logic [3:0] NUMERATOR_SUM = 4'd9;
  localparam logic [3:0] NORMALISE = 4'd10;
  localparam logic [3:0] UPDATE = 4'd11;

  localparam int ACC_W = 37;
  localparam cq_t ONE = '{im: 18'sd0, re: 18'sd8192};

  function automatic logic signed [Q_W-1:0] limit(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'sd131071;
    end
    if (value < -40'sd131072) begin
      return -18'sd131072;
    end
    return value[Q_W-1:0];
  endfunction

  function automatic logic beyond(input logic signed [39:0] value);
    return value > 40'sd131071 || value < -40'sd131072;
  endfunction

  // step counter
  logic [3:0] phase;
  logic       last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= DIFFERENCE;
      last_step <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        phase <= CROSS;
      end
    end else if (phase == UPDATE) begin
      phase <= DIFFERENCE;
      last_step <= ~last_step;
      busy <= ~last_step;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign done = busy & last_step & (phase == UPDATE);

  // snapshot fields
  context_t   context_q;
  logic [1:0] order_q;
  cq_t  [2:0] coef_q;
  logic       solve_clamp_q;
  logic [7:0] quality_q;
  r5_t        r5_q;

  always_ff @(posedge gated_clock) begin
    if (start) begin
      context_q <= start_context;
      order_q <= start_order;
      coef_q <= start_coef;
      solve_clamp_q <= start_clamp;
      quality_q <= start_quality;
      r5_q <= start_r5;
    end
  end

  // the first phase runs from the ports, because the start arrives in that cycle
  logic cubic;
  cq_t  [2:0] roots;

  assign cubic = busy ? (order_q == 2'd3) : (start_order == 2'd3);

  // shared reciprocal
  logic [35:0] energy [3];
  logic [35:0] recip_value;
  logic [15:0] recip_mantissa;
  logic [5:0]  recip_length;

  always_comb begin
    unique case (phase)
      OUTER_SUM: recip_value = energy[0];
      INNER: recip_value = energy[1];
      default: recip_value = energy[2];
    endcase
  end

  doa_recip #(
    .WIDTH(36)
  ) u_recip (
    .clk(gated_clock),
    .value(recip_value),
    .mantissa(recip_mantissa),
    .length(recip_length)
  );

  // lanes
  cq_t  [2:0] updated;
  logic [2:0] lane_clamp;

  for (genvar k = 0; k < 3; k++) begin : g_lane
    localparam int FIRST = (k == 0) ? 1 : 0;
    localparam int SECOND = (k == 2) ? 1 : 2;
    localparam logic [3:0] RESULT_PHASE = NUMERATOR + 4'(k);

    cq_t own;
    cq_t first_other;
    cq_t second_other;

    assign own = busy ? roots[k] : start_seeds[k];
    assign first_other = busy ? roots[FIRST] : start_seeds[FIRST];
    assign second_other = busy ? roots[SECOND] : start_seeds[SECOND];

    logic signed [ACC_W-1:0] acc_re;
    logic signed [ACC_W-1:0] acc_im;
    cq_t         operand_q;
    cq_t         factor_q;
    cq_t         den_q;
    logic [35:0] energy_q;
    logic        small_q;
    logic [15:0] mantissa_q;
    logic [5:0]  length_q;
    logic        clamp_q;

    // differences to the other roots
    cq_t  first_difference;
    cq_t  second_difference;
    logic difference_clamp;

    assign first_difference.re = limit(40'(own.re) - 40'(first_other.re));
    assign first_difference.im = limit(40'(own.im) - 40'(first_other.im));
    assign second_difference.re = cubic ? limit(40'(own.re) - 40'(second_other.re)) : ONE.re;
    assign second_difference.im = cubic ? limit(40'(own.im) - 40'(second_other.im)) : ONE.im;
    assign difference_clamp = beyond(40'(own.re) - 40'(first_other.re))
                            | beyond(40'(own.im) - 40'(first_other.im))
                            | cubic & beyond(40'(own.re) - 40'(second_other.re))
                            | cubic & beyond(40'(own.im) - 40'(second_other.im));

    // denominator and first horner term
    logic signed [ACC_W-1:0] acc_re_scaled;
    logic signed [ACC_W-1:0] acc_im_scaled;
    cq_t  den;
    cq_t  outer;
    logic scale_clamp;
    logic square_clamp;

    assign acc_re_scaled = acc_re >>> 13;
    assign acc_im_scaled = acc_im >>> 13;
    assign den.re = limit(40'(acc_re_scaled));
    assign den.im = limit(40'(acc_im_scaled));
    assign outer.re = cubic ? limit(40'(own.re) + 40'(coef_q[2].re)) : ONE.re;
    assign outer.im = cubic ? limit(40'(own.im) + 40'(coef_q[2].im)) : ONE.im;
    assign scale_clamp = beyond(40'(acc_re_scaled)) | beyond(40'(acc_im_scaled));
    assign square_clamp = scale_clamp
                        | cubic & beyond(40'(own.re) + 40'(coef_q[2].re))
                        | cubic & beyond(40'(own.im) + 40'(coef_q[2].im));

    // horner sums, g1 after the first product and g0 after the second
    cq_t  addend;
    cq_t  horner;
    logic horner_clamp;

    assign addend = (phase == INNER) ? coef_q[1] : coef_q[0];
    assign horner.re = limit(40'(den.re) + 40'(addend.re));
    assign horner.im = limit(40'(den.im) + 40'(addend.im));
    assign horner_clamp = scale_clamp
                        | beyond(40'(den.re) + 40'(addend.re))
                        | beyond(40'(den.im) + 40'(addend.im));

    // numerator scaled to the length of the energy
    logic [5:0]              length;
    logic [4:0]              shift;
    logic signed [ACC_W-1:0] num_re_scaled;
    logic signed [ACC_W-1:0] num_im_scaled;
    cq_t                     num;
    logic                    normalise_clamp;

    // lane 2 reads the reciprocal in this same cycle, before its own copy is loaded
    assign length = (k == 2) ? recip_length : length_q;
    assign shift = 5'(length - 6'd16);
    assign num_re_scaled = acc_re >>> shift;
    assign num_im_scaled = acc_im >>> shift;
    assign num.re = limit(40'(num_re_scaled));
    assign num.im = limit(40'(num_im_scaled));
    assign normalise_clamp = ~small_q & (beyond(40'(num_re_scaled)) | beyond(40'(num_im_scaled)));

    // multipliers
    logic signed [Q_W-1:0] re_a;
    logic signed [Q_W-1:0] re_b;
    logic signed [Q_W-1:0] im_a;
    logic signed [Q_W-1:0] im_b;
    logic                  load;
    logic                  re_subtract;
    logic                  im_subtract;
    logic signed [35:0]    re_product;
    logic signed [35:0]    im_product;

    always_comb begin
      re_a = operand_q.im;
      re_b = factor_q.im;
      im_a = operand_q.im;
      im_b = factor_q.re;
      load = 1'b1;
      re_subtract = 1'b0;
      im_subtract = 1'b0;
      unique case (phase)
        DIFFERENCE: begin
          re_a = first_difference.re;
          re_b = second_difference.re;
          im_a = first_difference.re;
          im_b = second_difference.im;
        end
        CROSS: begin
          load = 1'b0;
          re_subtract = 1'b1;
        end
        SQUARE: begin
          re_a = den.re;
          re_b = den.re;
          im_a = den.im;
          im_b = den.im;
        end
        OUTER, INNER: begin
          re_a = (phase == INNER) ? horner.re : operand_q.re;
          re_b = own.re;
          im_a = (phase == INNER) ? horner.re : operand_q.re;
          im_b = own.im;
        end
        OUTER_SUM, INNER_SUM: begin
          re_b = own.im;
          im_b = own.re;
          load = 1'b0;
          re_subtract = 1'b1;
        end
        NUMERATOR: begin
          re_a = horner.re;
          re_b = den_q.re;
          im_a = horner.im;
          im_b = den_q.re;
        end
        NUMERATOR_SUM: begin
          re_b = den_q.im;
          im_a = operand_q.re;
          im_b = den_q.im;
          load = 1'b0;
          im_subtract = 1'b1;
        end
        default: begin
          re_a = operand_q.re;
          re_b = Q_W'(mantissa_q);
          im_a = operand_q.im;
          im_b = Q_W'(mantissa_q);
        end
      endcase
    end

    assign re_product = re_a * re_b;
    assign im_product = im_a * im_b;

    always_ff @(posedge gated_clock) begin
      if (load) begin
        acc_re <= ACC_W'(re_product);
        acc_im <= ACC_W'(im_product);
      end else begin
        acc_re <= re_subtract ? acc_re - ACC_W'(re_product) : acc_re + ACC_W'(re_product);
        acc_im <= im_subtract ? acc_im - ACC_W'(im_product) : acc_im + ACC_W'(im_product);
      end
    end

    // correction and update
    cq_t  correction;
    cq_t  stepped;
    logic update_clamp;

    // the mantissa is below 2^16 and the operand within 18 bits, so the correction always fits
    assign correction.re = Q_W'(re_product >>> 17);
    assign correction.im = Q_W'(im_product >>> 17);
    assign stepped.re = limit(40'(own.re) - 40'(correction.re));
    assign stepped.im = limit(40'(own.im) - 40'(correction.im));
    assign update_clamp = ~small_q & (beyond(40'(own.re) - 40'(correction.re))
                                    | beyond(40'(own.im) - 40'(correction.im)));
    assign updated[k] = small_q ? own : stepped;

    // lane registers
    logic phase_clamp;

    always_comb begin
      unique case (phase)
        DIFFERENCE: phase_clamp = difference_clamp;
        SQUARE: phase_clamp = square_clamp;
        OUTER_SUM: phase_clamp = ~|energy_q[35:17];
        INNER, NUMERATOR: phase_clamp = horner_clamp;
        NORMALISE: phase_clamp = normalise_clamp;
        default: phase_clamp = 1'b0;
      endcase
    end

    always_ff @(posedge gated_clock) begin
      clamp_q <= (busy & clamp_q) | phase_clamp;
      unique case (phase)
        DIFFERENCE: begin
          operand_q <= first_difference;
          factor_q <= second_difference;
        end
        SQUARE: begin
          den_q <= den;
          operand_q <= outer;
        end
        OUTER: energy_q <= 36'(acc_re + acc_im);
        OUTER_SUM: small_q <= ~|energy_q[35:17];
        INNER, NUMERATOR: operand_q <= horner;
        NORMALISE: operand_q <= num;
        default: ;
      endcase
      if (phase == RESULT_PHASE) begin
        mantissa_q <= recip_mantissa;
        length_q <= recip_length;
      end
    end

    assign energy[k] = energy_q;
    assign lane_clamp[k] = clamp_q | update_clamp;
  end

  always_ff @(posedge gated_clock) begin
    if (start) begin
      roots <= start_seeds;
    end else if (busy && phase == UPDATE) begin
      roots <= updated;
    end
  end

  // results by order
  cq_t  negated;
  logic negate_clamp;

  assign negated.re = limit(-40'(coef_q[0].re));
  assign negated.im = limit(-40'(coef_q[0].im));
  assign negate_clamp = beyond(-40'(coef_q[0].re)) | beyond(-40'(coef_q[0].im));

  always_comb begin
    done_roots = '0;
    done_clamp = solve_clamp_q;
    unique case (order_q)
      2'd1: begin
        done_roots[0] = negated;
        done_clamp = solve_clamp_q | negate_clamp;
      end
      2'd2: begin
        done_roots[1:0] = updated[1:0];
        done_clamp = solve_clamp_q | (|lane_clamp[1:0]);
      end
      2'd3: begin
        done_roots = updated;
        done_clamp = solve_clamp_q | (|lane_clamp);
      end
      default: ;
    endcase
  end

  assign done_context = context_q;
  assign done_order = order_q;
  assign done_quality = quality_q;
  assign done_r5 = r5_q;

endmodule
