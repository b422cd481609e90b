module doa_angle
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     angle_start,
  input  context_t                 angle_context,
  input  logic [1:0]               angle_order,
  input  cq_t [2:0]                angle_roots,
  input  logic                     angle_clamp,
  input  logic [7:0]               angle_quality,
  input  r5_t                      angle_r5,
  input  logic [15:0]              table_end,
  output logic                     psi_valid,
  output logic signed [2:0] [15:0] psi,
  output logic [1:0]               psi_order,
  output logic                     result_valid,
  output context_t                 result_context,
  output logic [1:0]               result_order,
  output logic signed [2:0] [15:0] result_angles,
  output logic                     result_clamp,
  output logic [7:0]               result_quality,
  input  logic                     tbl_request,
  input  logic                     tbl_write,
  input  logic [8:0]               tbl_address,
  input  logic [15:0]              tbl_write_data,
  output logic                     tbl_done,
  output logic [15:0]              tbl_read_data
);

  function automatic logic signed [17:0] clamp18(logic signed [23:0] value);
    if (value > 24'sd131071) begin
      return 18'sd131071;
    end
    if (value < -24'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  function automatic cq_t cadd(cq_t a, cq_t b);
    cq_t sum;
    sum.re = clamp18(24'(a.re) + 24'(b.re));
    sum.im = clamp18(24'(a.im) + 24'(b.im));
    return sum;
  endfunction

  function automatic cq_t csub(cq_t a, cq_t b);
    cq_t difference;
    difference.re = clamp18(24'(a.re) - 24'(b.re));
    difference.im = clamp18(24'(a.im) - 24'(b.im));
    return difference;
  endfunction

  function automatic cq_t conj(cq_t a);
    cq_t result;
    result.re = a.re;
    result.im = clamp18(-24'(a.im));
    return result;
  endfunction

  function automatic cq_t widen(cr5_t a);
    cq_t result;
    result.re = 18'(a.re);
    result.im = 18'(a.im);
    return result;
  endfunction

  // wrap count of a residue, -2 to 1 for psi >= 0 and -1 to 2 below
  function automatic logic signed [2:0] wrap_count(logic [1:0] residue, logic negative);
    case (residue)
      2'd0: return 3'sd0;
      2'd1: return 3'sd1;
      2'd2: return negative ? 3'sd2 : -3'sd2;
      default: return -3'sd1;
    endcase
  endfunction

  // Every resource is used at fixed edges of a snapshot and within a span
  // of at most 12 edges: the vectoring CORDIC takes its twelve operands at
  // E+63 to E+74, the complex multiplier runs from E+63 to E+73, the table
  // port from E+76 to E+83 and the interpolation multiplier from E+79 to
  // E+86. Every holding register is read at most 12 edges after it is
  // loaded. Snapshots start at least 12 cycles apart, so two of them never
  // meet at a resource and no register is overwritten before its last read,
  // and the unit needs no engines whatever SLOT_CYCLES is.
  //
  // tick[e] is high in the cycle that ends at edge E+e of a snapshot.
  logic [87:64] tick_q;
  logic [87:63] tick;

  assign tick = {tick_q, angle_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= '0;
    end else begin
      tick_q <= tick[86:63];
    end
  end

  assign psi_valid = tick_q[75];
  assign result_valid = tick_q[87];

  // A request is taken on its rising edge, so that a pulse and a level
  // held until tbl_done both give one access.
  logic       request_seen;
  logic       pending;
  logic [2:0] access;
  logic       new_request;
  logic       serve;
  logic       lookup_first;
  logic       lookup_second;

  assign new_request = tbl_request & ~request_seen;
  assign lookup_first = tick[76] | tick[79] | tick[82];
  assign lookup_second = tick[77] | tick[80] | tick[83];
  assign serve = pending & ~lookup_first & ~lookup_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      access <= '0;
      tbl_done <= 1'b0;
    end else begin
      request_seen <= tbl_request;
      if (new_request) begin
        pending <= 1'b1;
      end else if (serve) begin
        pending <= 1'b0;
      end
      access <= {access[1:0], serve};
      tbl_done <= access[2];
    end
  end

  // clock gate
  logic gate_enable;
  logic gated_clock;

  assign gate_enable = angle_start | (|tick_q[86:64]) | tbl_request | pending | (|access);

  doa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // inputs at E+63
  cq_t [2:0]   roots;
  r5_t         r5;
  logic [1:0]  order;
  context_t    start_context;
  logic        start_clamp;
  logic [7:0]  start_quality;
  logic [15:0] start_table_end;
  logic        order_two;
  logic        order_three;

  always_ff @(posedge gated_clock) begin
    if (angle_start) begin
      roots <= angle_roots;
      r5 <= angle_r5;
      order <= angle_order;
      start_context <= angle_context;
      start_clamp <= angle_clamp;
      start_quality <= angle_quality;
      start_table_end <= table_end;
    end
  end

  assign order_two = order[1];
  assign order_three = &order;

  // handed on at E+74
  context_t    late_context;
  logic        late_clamp;
  logic [7:0]  late_quality;
  logic [15:0] late_table_end;

  always_ff @(posedge gated_clock) begin
    if (tick[74]) begin
      late_context <= start_context;
      late_clamp <= start_clamp;
      late_quality <= start_quality;
      late_table_end <= start_table_end;
      psi_order <= order;
    end
  end

  // root differences
  cq_t minuend;
  cq_t subtrahend;
  cq_t difference;

  always_comb begin
    if (tick[65] | tick[66]) begin
      minuend = roots[0];
    end else if (tick[68] | tick[69]) begin
      minuend = roots[1];
    end else begin
      minuend = roots[2];
    end
    if (tick[65] | tick[72]) begin
      subtrahend = roots[1];
    end else if (tick[68] | tick[71]) begin
      subtrahend = roots[0];
    end else begin
      subtrahend = roots[2];
    end
  end

  assign difference = csub(minuend, subtrahend);

  // filter of the other roots, three complex products a root, with the
  // operands registered so that the multipliers start from flops
  cq_t pair_i;
  cq_t pair_j;
  cq_t filter_u;
  cq_t multiply_a;
  cq_t multiply_b;
  cq_t multiply_value;
  cq_t multiply_held;
  cq_t filtered;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;
  logic signed [23:0] multiply_re;
  logic signed [23:0] multiply_im;

  assign pair_i = tick[64] ? roots[1] : roots[0];
  assign pair_j = (tick[69] | tick[70]) ? roots[1] : roots[2];
  assign filter_u = order_three ? conj(cadd(pair_i, pair_j)) : conj(pair_i);

  always_ff @(posedge gated_clock) begin
    if (tick[63]) begin
      multiply_a <= angle_roots[1];
      multiply_b <= angle_roots[2];
    end else if (tick[66] | tick[69]) begin
      multiply_a <= pair_i;
      multiply_b <= pair_j;
    end else if (tick[64] | tick[67] | tick[70]) begin
      multiply_a <= filter_u;
      multiply_b <= order_three ? widen(r5.r52) : widen(r5.r51);
    end else begin
      multiply_a <= conj(multiply_value);
      multiply_b <= widen(r5.r51);
    end
  end

  // the complex product is kept apart in synthesis, so that its arithmetic is proved on its own
  doa_cmul u_multiply (
    .a(multiply_a),
    .b(multiply_b),
    .re(sum_re),
    .im(sum_im)
  );

  always_ff @(posedge gated_clock) begin
    multiply_re <= sum_re[36:13];
    multiply_im <= sum_im[36:13];
    multiply_held <= multiply_value;
  end

  assign multiply_value.re = clamp18(multiply_re);
  assign multiply_value.im = clamp18(multiply_im);

  always_comb begin
    if (!order_two) begin
      filtered = widen(r5.r51);
    end else if (order_three) begin
      filtered = cadd(csub(widen(r5.r53), multiply_held), multiply_value);
    end else begin
      filtered = csub(widen(r5.r52), multiply_held);
    end
  end

  // vectoring operands
  cq_t operand;
  logic signed [17:0] vec_x;
  logic signed [17:0] vec_y;
  logic signed [15:0] vec_phase;
  logic vec_use;
  logic [7:0] vec_used;

  always_ff @(posedge gated_clock) begin
    if (tick[63]) begin
      operand <= angle_roots[1];
    end else if (tick[64]) begin
      operand <= roots[2];
    end else if (tick[67] | tick[70] | tick[73]) begin
      operand <= filtered;
    end else begin
      operand <= difference;
    end
  end

  // psi of root 0 goes straight in from the inputs to free a slot
  always_comb begin
    if (|tick[74:64]) begin
      vec_x = operand.re;
      vec_y = operand.im;
    end else begin
      vec_x = angle_roots[0].re;
      vec_y = angle_roots[0].im;
    end
    if (tick[64] | tick[66] | tick[69] | tick[72]) begin
      vec_use = order_two;
    end else if (tick[65] | tick[67] | tick[70] | tick[73]) begin
      vec_use = order_three;
    end else if (tick[68] | tick[71] | tick[74]) begin
      vec_use = 1'b1;
    end else begin
      vec_use = angle_order != 2'd0;
    end
  end

  doa_cordic_vec u_vec (
    .clk(gated_clock),
    .x(vec_x),
    .y(vec_y),
    .phase(vec_phase)
  );

  // unused phases are taken as zero
  logic signed [15:0] vec_term;

  always_ff @(posedge gated_clock) begin
    vec_used <= {vec_used[6:0], vec_use};
  end

  assign vec_term = vec_used[7] ? vec_phase : 16'sd0;

  // long-baseline phases
  always_ff @(posedge gated_clock) begin
    if (tick[71]) begin
      psi[0] <= vec_term;
    end
    if (tick[72]) begin
      psi[1] <= vec_term;
    end
    if (tick[73]) begin
      psi[2] <= vec_term;
    end
  end

  // psi / 4 less the short-baseline phase, one root every three cycles
  logic signed [15:0] root_psi;
  logic signed [15:0] offset;
  logic signed [15:0] offset_next;

  always_comb begin
    if (tick[74] | tick[76]) begin
      root_psi = psi[0];
    end else if (tick[77] | tick[79]) begin
      root_psi = psi[1];
    end else begin
      root_psi = psi[2];
    end
    if (tick[74] | tick[77] | tick[80]) begin
      offset_next = (root_psi >>> 2) - vec_term;
    end else begin
      offset_next = offset - vec_term;
    end
  end

  always_ff @(posedge gated_clock) begin
    offset <= offset_next;
  end

  // The four candidate errors are the offset turned by quarter turns, so
  // the smallest is the turn that brings it into -8192 to 8192. Exactly
  // 8192 ties with -8192, and the lower wrap count is taken.
  logic [1:0] quarter;
  logic signed [2:0] wrap_near;
  logic signed [2:0] wrap_far;
  logic signed [2:0] wraps;
  logic signed [17:0] phi;
  logic [8:0] step;

  assign quarter = offset_next[15:14];
  assign wrap_near = wrap_count(-quarter, root_psi[15]);
  assign wrap_far = wrap_count(~quarter, root_psi[15]);

  always_comb begin
    if (!offset_next[13]) begin
      wraps = wrap_near;
    end else if (offset_next[12:0] != 13'd0) begin
      wraps = wrap_far;
    end else if (wrap_near < wrap_far) begin
      wraps = wrap_near;
    end else begin
      wraps = wrap_far;
    end
  end

  assign phi = 18'(root_psi) + {wraps[1:0], 16'd0};
  assign step = {~phi[17], phi[16:9]};

  // table steps
  logic [8:0] step_q;
  logic [8:0] fraction [3];
  logic       last_step [3];

  always_ff @(posedge gated_clock) begin
    if (lookup_first) begin
      step_q <= step;
    end
    if (tick[76]) begin
      fraction[0] <= phi[8:0];
      last_step[0] <= &step;
    end
    if (tick[79]) begin
      fraction[1] <= phi[8:0];
      last_step[1] <= &step;
    end
    if (tick[82]) begin
      fraction[2] <= phi[8:0];
      last_step[2] <= &step;
    end
  end

  // table port, lookups first
  logic [8:0]  pending_address;
  logic        pending_write;
  logic [15:0] pending_data;
  logic        table_request;
  logic [8:0]  table_address;
  logic [15:0] table_read;

  always_ff @(posedge gated_clock) begin
    if (new_request) begin
      pending_address <= tbl_address;
      pending_write <= tbl_write;
      pending_data <= tbl_write_data;
    end
  end

  assign table_request = lookup_first | lookup_second | serve;

  always_comb begin
    if (lookup_first) begin
      table_address = step;
    end else if (lookup_second) begin
      table_address = step_q + 9'd1;
    end else begin
      table_address = pending_address;
    end
  end

  doa_sram_table u_table (
    .clk(gated_clock),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(table_request),
    .write(serve & pending_write),
    .address(table_address),
    .write_data(pending_data),
    .read_data(table_read)
  );

  always_ff @(posedge gated_clock) begin
    if (access[2] & ~pending_write) begin
      tbl_read_data <= table_read;
    end
  end

  // interpolation as T0 (512 - f) + T1 f, one product a cycle
  logic               interpolate_second;
  logic [8:0]         weight_fraction;
  logic               weight_last;
  logic signed [15:0] sample;
  logic signed [10:0] weight;
  logic signed [26:0] blend;
  logic signed [26:0] blend_held;

  assign interpolate_second = tick[80] | tick[83] | tick[86];

  always_comb begin
    if (tick[79] | tick[80]) begin
      weight_fraction = fraction[0];
      weight_last = last_step[0];
    end else if (tick[82] | tick[83]) begin
      weight_fraction = fraction[1];
      weight_last = last_step[1];
    end else begin
      weight_fraction = fraction[2];
      weight_last = last_step[2];
    end
    if (interpolate_second) begin
      sample = weight_last ? late_table_end : table_read;
      weight = 11'(weight_fraction);
    end else begin
      sample = table_read;
      weight = 11'sd512 - 11'(weight_fraction);
    end
  end

  // the interpolation product is kept apart in synthesis, so that its arithmetic is proved on its own
  doa_blend u_blend (
    .sample(sample),
    .weight(weight),
    .second(interpolate_second),
    .held(blend_held),
    .blend(blend)
  );

  always_ff @(posedge gated_clock) begin
    blend_held <= blend;
  end

  // the blend lies between T0 and T1, so the saturation never acts
  always_ff @(posedge gated_clock) begin
    if (tick[80]) begin
      result_angles[0] <= psi_order != 2'd0 ? blend[24:9] : 16'd0;
    end
    if (tick[83]) begin
      result_angles[1] <= psi_order[1] ? blend[24:9] : 16'd0;
    end
    if (tick[86]) begin
      result_angles[2] <= &psi_order ? blend[24:9] : 16'd0;
      result_context <= late_context;
      result_order <= psi_order;
      result_clamp <= late_clamp;
      result_quality <= late_quality;
    end
  end

endmodule
