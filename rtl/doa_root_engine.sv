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

  // phases of one newton step, one hot
  localparam int DIFFERENCE = 0;
  localparam int CROSS = 1;
  localparam int CROSS_SUM = 2;
  localparam int SQUARE = 3;
  localparam int OUTER = 4;
  localparam int OUTER_SUM = 5;
  localparam int INNER = 6;
  localparam int INNER_SUM = 7;
  localparam int NUMERATOR = 8;
  localparam int NUMERATOR_SUM = 9;
  localparam int UPDATE = 10;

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

  function automatic logic [5:0] bit_length(input logic [35:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int k = 0; k < 36; k++) begin
      if (value[k]) begin
        length = 6'(k + 1);
      end
    end
    return length;
  endfunction

  // step counter
  logic [UPDATE:DIFFERENCE] phase;
  logic                     last_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 11'(1) << DIFFERENCE;
      last_step <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        phase <= 11'(1) << CROSS;
      end
    end else if (phase[UPDATE]) begin
      phase <= 11'(1) << DIFFERENCE;
      last_step <= ~last_step;
      busy <= ~last_step;
    end else begin
      phase <= phase << 1;
    end
  end

  assign done = busy & last_step & phase[UPDATE];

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

  // only the differences of the first step come from the ports, because the start arrives in that cycle
  logic cubic;
  logic cubic_start;
  cq_t  [2:0] roots;
  cq_t  [2:0] difference_roots;

  assign cubic = order_q == 2'd3;
  assign cubic_start = busy ? cubic : (start_order == 2'd3);
  assign difference_roots = busy ? roots : start_seeds;

  // horner addend, g1 for the first sum and g0 for the second
  cq_t addend;
  cq_t addend_q;
  cq_t addend_high_q;
  cq_t addend_low_q;

  assign addend = phase[OUTER] ? coef_q[1] : coef_q[0];

  always_ff @(posedge gated_clock) begin
    if (phase[OUTER] || phase[INNER]) begin
      addend_q <= addend;
      addend_high_q.re <= limit(40'sd131071 + 40'(addend.re));
      addend_high_q.im <= limit(40'sd131071 + 40'(addend.im));
      addend_low_q.re <= limit(-40'sd131072 + 40'(addend.re));
      addend_low_q.im <= limit(-40'sd131072 + 40'(addend.im));
    end
  end

  // shared reciprocal
  // lane 2 gets its reciprocal only in the update cycle, so it finds its own shift from the energy
  logic [35:0] energy [3];
  logic [35:0] recip_value;
  logic [15:0] recip_mantissa;
  logic [5:0]  recip_length;

  // the cases over the one-hot phase take priority order and not unique, so that codes that never occur still have
  // one value, which the netlist must then match register by register
  always_comb begin
    case (1'b1)
      phase[OUTER_SUM]: recip_value = energy[0];
      phase[INNER]: recip_value = energy[1];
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

    cq_t own;

    assign own = roots[k];

    logic signed [ACC_W-1:0] acc_re;
    logic signed [ACC_W-1:0] acc_im;
    cq_t         operand_q;
    cq_t         factor_q;
    logic [35:0] energy_q;
    logic        small_q;
    logic [15:0] mantissa_q;
    logic [4:0]  shift_q;
    logic        clamp_q;

    // differences to the other roots
    logic signed [18:0] first_re_sum;
    logic signed [18:0] first_im_sum;
    logic signed [18:0] second_re_sum;
    logic signed [18:0] second_im_sum;
    cq_t                first_difference;
    cq_t                second_difference;
    logic               difference_clamp;

    assign first_re_sum = 19'(difference_roots[k].re) - 19'(difference_roots[FIRST].re);
    assign first_im_sum = 19'(difference_roots[k].im) - 19'(difference_roots[FIRST].im);
    assign second_re_sum = 19'(difference_roots[k].re) - 19'(difference_roots[SECOND].re);
    assign second_im_sum = 19'(difference_roots[k].im) - 19'(difference_roots[SECOND].im);
    assign first_difference.re = limit(40'(first_re_sum));
    assign first_difference.im = limit(40'(first_im_sum));
    assign second_difference.re = limit(40'(second_re_sum));
    assign second_difference.im = limit(40'(second_im_sum));
    assign difference_clamp = beyond(40'(first_re_sum)) | beyond(40'(first_im_sum))
                            | cubic_start & (beyond(40'(second_re_sum)) | beyond(40'(second_im_sum)));

    // first horner term
    logic signed [18:0] outer_re_sum;
    logic signed [18:0] outer_im_sum;
    cq_t                outer;
    logic               outer_clamp;

    assign outer_re_sum = 19'(own.re) + 19'(coef_q[2].re);
    assign outer_im_sum = 19'(own.im) + 19'(coef_q[2].im);
    assign outer.re = cubic ? limit(40'(outer_re_sum)) : ONE.re;
    assign outer.im = cubic ? limit(40'(outer_im_sum)) : ONE.im;
    assign outer_clamp = cubic & (beyond(40'(outer_re_sum)) | beyond(40'(outer_im_sum)));

    // multiplier operands, loaded a cycle ahead so that no selection sits in front of the multiplier:
    // a.re against b in the first cycle of a product, a.im against b swapped in the second
    logic signed [Q_W-1:0] re_a_q;
    logic signed [Q_W-1:0] re_b_q;
    logic signed [Q_W-1:0] im_a_q;
    logic signed [Q_W-1:0] im_b_q;
    logic signed [Q_W-1:0] re_a;
    logic signed [Q_W-1:0] im_a;
    logic                  load;
    logic                  re_subtract;
    logic                  im_subtract;

    // lane 2 takes its reciprocal straight from the divider in the update
    assign re_a = (k == 2 && phase[UPDATE]) ? Q_W'(recip_mantissa) : re_a_q;
    assign im_a = (k == 2 && phase[UPDATE]) ? Q_W'(recip_mantissa) : im_a_q;
    assign load = phase[CROSS] | phase[SQUARE] | phase[OUTER] | phase[INNER] | phase[NUMERATOR];
    assign re_subtract = phase[CROSS_SUM] | phase[OUTER_SUM] | phase[INNER_SUM] | phase[UPDATE];
    assign im_subtract = phase[NUMERATOR] | phase[UPDATE];

    // multiply and accumulate
    logic signed [ACC_W-1:0] re_base;
    logic signed [ACC_W-1:0] im_base;
    logic signed [ACC_W-1:0] re_sum;
    logic signed [ACC_W-1:0] im_sum;
    logic signed [ACC_W-1:0] re_result;
    logic signed [ACC_W-1:0] im_result;

    // the update forms z - (p >>> 17) as ((z << 17) + 2^17 - 1 - p) >>> 17, so that it needs no adder of its own
    always_comb begin
      if (load) begin
        re_base = '0;
        im_base = '0;
      end else if (phase[UPDATE]) begin
        re_base = {{2{own.re[Q_W-1]}}, own.re, 17'h1ffff};
        im_base = {{2{own.im[Q_W-1]}}, own.im, 17'h1ffff};
      end else begin
        re_base = acc_re;
        im_base = acc_im;
      end
    end

    // a - p is taken as ~(~a + p), so that one tree serves both signs
    assign re_sum = (re_subtract ? ~re_base : re_base) + re_a * re_b_q;
    assign im_sum = (im_subtract ? ~im_base : im_base) + im_a * im_b_q;
    assign re_result = re_subtract ? ~re_sum : re_sum;
    assign im_result = im_subtract ? ~im_sum : im_sum;

    always_ff @(posedge gated_clock) begin
      acc_re <= re_result;
      acc_im <= im_result;
    end

    // scaled product and denominator
    logic signed [23:0] re_scaled;
    logic signed [23:0] im_scaled;
    cq_t                den;
    logic               scale_clamp;

    assign re_scaled = re_result[ACC_W-1:13];
    assign im_scaled = im_result[ACC_W-1:13];
    // a quadratic takes the first difference as it stands
    assign den.re = cubic ? limit(40'(re_scaled)) : operand_q.re;
    assign den.im = cubic ? limit(40'(im_scaled)) : operand_q.im;
    assign scale_clamp = beyond(40'(re_scaled)) | beyond(40'(im_scaled));

    // horner sum, from the low bits when the product is in range and from the addend alone when it is clamped
    logic signed [18:0] horner_re_sum;
    logic signed [18:0] horner_im_sum;
    cq_t                horner;
    logic               horner_clamp;

    assign horner_re_sum = 19'(signed'(re_scaled[Q_W-1:0])) + 19'(addend_q.re);
    assign horner_im_sum = 19'(signed'(im_scaled[Q_W-1:0])) + 19'(addend_q.im);
    assign horner.re = !beyond(40'(re_scaled)) ? limit(40'(horner_re_sum))
                     : re_scaled[23] ? addend_low_q.re : addend_high_q.re;
    assign horner.im = !beyond(40'(im_scaled)) ? limit(40'(horner_im_sum))
                     : im_scaled[23] ? addend_low_q.im : addend_high_q.im;
    assign horner_clamp = scale_clamp | beyond(40'(horner_re_sum)) | beyond(40'(horner_im_sum));

    // numerator scaled to the length of the energy
    logic [4:0]         shift;
    logic [15:0]        mantissa;
    logic signed [36:0] num_re_scaled;
    logic signed [36:0] num_im_scaled;
    cq_t                num;
    logic               normalise_clamp;

    // lane 1 reads the reciprocal in this same cycle, before a copy could be loaded
    assign shift = (k == 1) ? 5'(recip_length - 6'd16) : shift_q;
    assign mantissa = (k == 0) ? mantissa_q : recip_mantissa;
    assign num_re_scaled = re_result >>> shift;
    assign num_im_scaled = im_result >>> shift;
    assign num.re = limit(40'(num_re_scaled));
    assign num.im = limit(40'(num_im_scaled));
    assign normalise_clamp = ~small_q & (beyond(40'(num_re_scaled)) | beyond(40'(num_im_scaled)));

    // root update
    logic signed [19:0] stepped_re_sum;
    logic signed [19:0] stepped_im_sum;
    cq_t                stepped;
    logic               update_clamp;

    assign stepped_re_sum = re_result[ACC_W-1:17];
    assign stepped_im_sum = im_result[ACC_W-1:17];
    assign stepped.re = limit(40'(stepped_re_sum));
    assign stepped.im = limit(40'(stepped_im_sum));
    // the top three bits disagree exactly when the update leaves 18 bits, and inverting them changes nothing,
    // so the test reads the sums ahead of their inversion
    assign update_clamp = ~small_q & ((re_sum[ACC_W-1:34] != {3{re_sum[ACC_W-1]}})
                                    | (im_sum[ACC_W-1:34] != {3{im_sum[ACC_W-1]}}));
    assign updated[k] = small_q ? own : stepped;

    // lane registers
    logic phase_clamp;

    always_comb begin
      case (1'b1)
        phase[DIFFERENCE]: phase_clamp = difference_clamp;
        phase[CROSS_SUM]: phase_clamp = cubic & scale_clamp;
        phase[SQUARE]: phase_clamp = outer_clamp;
        phase[OUTER_SUM]: phase_clamp = horner_clamp | (energy_q < 36'(STEP_FLOOR));
        phase[INNER_SUM]: phase_clamp = horner_clamp;
        phase[NUMERATOR_SUM]: phase_clamp = normalise_clamp;
        // the first update's clamp is kept here, and the last one reaches done_clamp directly
        phase[UPDATE]: phase_clamp = update_clamp;
        default: phase_clamp = 1'b0;
      endcase
    end

    always_ff @(posedge gated_clock) begin
      clamp_q <= (busy & clamp_q) | phase_clamp;
      case (1'b1)
        phase[DIFFERENCE]: begin
          re_a_q <= first_difference.re;
          re_b_q <= second_difference.re;
          im_a_q <= first_difference.re;
          im_b_q <= second_difference.im;
          operand_q <= first_difference;
          factor_q <= second_difference;
        end
        phase[CROSS], phase[NUMERATOR]: begin
          re_a_q <= operand_q.im;
          re_b_q <= factor_q.im;
          im_a_q <= operand_q.im;
          im_b_q <= factor_q.re;
        end
        phase[CROSS_SUM]: begin
          re_a_q <= den.re;
          re_b_q <= den.re;
          im_a_q <= den.im;
          im_b_q <= den.im;
          factor_q <= den;
        end
        phase[SQUARE]: begin
          re_a_q <= outer.re;
          re_b_q <= own.re;
          im_a_q <= outer.re;
          im_b_q <= own.im;
          operand_q <= outer;
        end
        phase[OUTER], phase[INNER]: begin
          re_a_q <= operand_q.im;
          re_b_q <= own.im;
          im_a_q <= operand_q.im;
          im_b_q <= own.re;
          if (phase[OUTER]) begin
            energy_q <= 36'(acc_re + acc_im);
          end
        end
        phase[OUTER_SUM]: begin
          re_a_q <= horner.re;
          re_b_q <= own.re;
          im_a_q <= horner.re;
          im_b_q <= own.im;
          operand_q <= horner;
          small_q <= energy_q < 36'(STEP_FLOOR);
        end
        phase[INNER_SUM]: begin
          re_a_q <= horner.re;
          re_b_q <= factor_q.re;
          im_a_q <= horner.re;
          im_b_q <= factor_q.im;
          operand_q <= horner;
        end
        phase[NUMERATOR_SUM]: begin
          re_a_q <= Q_W'(mantissa);
          re_b_q <= num.re;
          im_a_q <= Q_W'(mantissa);
          im_b_q <= num.im;
        end
        default: ;
      endcase
      if (k == 0 && phase[NUMERATOR]) begin
        mantissa_q <= recip_mantissa;
        shift_q <= 5'(recip_length - 6'd16);
      end
      if (k == 2 && phase[OUTER_SUM]) begin
        shift_q <= 5'(bit_length(energy_q) - 6'd16);
      end
    end

    assign energy[k] = energy_q;
    assign lane_clamp[k] = clamp_q | update_clamp;
  end

  always_ff @(posedge gated_clock) begin
    if (start) begin
      roots <= start_seeds;
    end else if (busy && phase[UPDATE]) begin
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
