module doa_covariance
  import doa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept_valid,
  input  logic [5:0]  accept_group,
  input  logic        cov_start,
  input  context_t    cov_context,
  input  snapshot_t   cov_new,
  input  snapshot_t   cov_old,
  output logic        solve_start,
  output context_t    solve_context,
  output fb_t         solve_fb,
  output r5_t         solve_r5
);

  // word w of every lane is read in the cycle after edge E+2+w, multiplied
  // after E+4+w, updated after E+5+w and written after E+6+w
  //   word  lane 0  lane 1  lane 2
  //   0     P1      P4      C51 re
  //   1     P2      P3      C51 im
  //   2     C21 re  C43 re  C52 re
  //   3     C21 im  C43 im  C52 im
  //   4     C31 re  C42 re  C32 re
  //   5     C31 im  C42 im  C32 im
  //   6     C41 re  C53 re  C53 im
  //   7     C41 im

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    logic [2:0] index;
    index[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
    index[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
    index[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
    return index;
  endfunction

  // rows i and j of a part (0 is row 1) and whether it is imaginary
  function automatic logic [6:0] part_select(input int lane, input logic [2:0] word);
    logic [2:0] row_i;
    logic [2:0] row_j;
    logic       imaginary;
    imaginary = word[0] & (word != 3'd1);
    if (lane == 0) begin
      case (word)
        3'd0: row_i = 3'd0;
        3'd1: row_i = 3'd1;
        3'd2, 3'd3: row_i = 3'd1;
        3'd4, 3'd5: row_i = 3'd2;
        default: row_i = 3'd3;
      endcase
      row_j = (word < 3'd2) ? row_i : 3'd0;
    end else if (lane == 1) begin
      case (word)
        3'd0: row_i = 3'd3;
        3'd1: row_i = 3'd2;
        3'd2, 3'd3: row_i = 3'd3;
        3'd4, 3'd5: row_i = 3'd3;
        default: row_i = 3'd4;
      endcase
      case (word)
        3'd0: row_j = 3'd3;
        3'd1: row_j = 3'd2;
        3'd2, 3'd3: row_j = 3'd2;
        3'd4, 3'd5: row_j = 3'd1;
        default: row_j = 3'd2;
      endcase
    end else begin
      case (word)
        3'd4, 3'd5: row_i = 3'd2;
        default: row_i = 3'd4;
      endcase
      case (word)
        3'd0, 3'd1: row_j = 3'd0;
        3'd2, 3'd3: row_j = 3'd1;
        3'd4, 3'd5: row_j = 3'd1;
        default: row_j = 3'd2;
      endcase
      imaginary = word[0] | (word == 3'd6);
    end
    return {imaginary, row_i, row_j};
  endfunction

  // one part of x_i conj(x_j)
  function automatic logic signed [28:0] part(input snapshot_t snapshot, input logic [6:0] select);
    sample_t           x_i;
    sample_t           x_j;
    logic signed [31:0] product_a;
    logic signed [31:0] product_b;
    logic signed [32:0] total;
    x_i = select[5] ? snapshot[4] : snapshot[select[4:3]];
    x_j = select[2] ? snapshot[4] : snapshot[select[1:0]];
    if (select[6]) begin
      product_a = x_i.q * x_j.i;
      product_b = x_i.i * x_j.q;
      total = product_a - product_b;
    end else begin
      product_a = x_i.i * x_j.i;
      product_b = x_i.q * x_j.q;
      total = product_a + product_b;
    end
    return total[32:4];
  endfunction

  function automatic logic signed [17:0] scale_fb(input logic signed [32:0] value, input logic signed [5:0] shift);
    logic signed [49:0] wide;
    wide = 50'(value);
    if (shift < 0) begin
      wide = wide <<< (-shift);
    end else begin
      wide = wide >>> shift;
    end
    if (wide > 50'sd131071) begin
      return 18'sd131071;
    end else if (wide < -50'sd131072) begin
      return -18'sd131072;
    end
    return wide[17:0];
  endfunction

  // no row-5 part exceeds m5 in magnitude, so it fits 16 bits after its
  // shift and needs no saturation
  function automatic logic signed [15:0] scale_r5(input logic signed [31:0] value, input logic signed [5:0] shift);
    logic signed [46:0] wide;
    wide = 47'(value);
    if (shift < 0) begin
      wide = wide <<< (-shift);
    end else begin
      wide = wide >>> shift;
    end
    return wide[15:0];
  endfunction

  function automatic logic [5:0] bit_length(input logic [32:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int k = 0; k < 33; k++) begin
      if (value[k]) begin
        length = 6'(k + 1);
      end
    end
    return length;
  endfunction

  // phase[k] is high in the cycle after edge E+2+k
  logic [13:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      solve_start <= 1'b0;
    end else begin
      phase <= {phase[12:0], accept_valid};
      solve_start <= phase[13];
    end
  end

  logic       read_active;
  logic [2:0] read_word;
  logic [2:0] multiply_word;
  logic       write_active;
  logic [2:0] write_word;

  assign read_active = |phase[7:0];
  assign read_word = encode(phase[7:0]);
  assign multiply_word = encode(phase[9:2]);
  assign write_active = |phase[11:4];
  assign write_word = encode(phase[11:4]);

  // datapath clock
  logic gated_clock;

  doa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(accept_valid | (|phase)),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // the group is loaded at E+2 and last used by the write of word 7 in
  // the cycle after E+13, just before a snapshot 12 edges later loads it
  logic [5:0] group_q;
  context_t   context_q;

  always_ff @(posedge gated_clock) begin
    if (accept_valid) begin
      group_q <= accept_group;
    end
    if (cov_start) begin
      context_q <= cov_context;
    end
  end

  // products
  logic signed [28:0] new_part [3];
  logic signed [28:0] old_part [3];

  // parts and sums are used in the cycle after they are loaded, so they
  // load at every edge of the gated clock and need no enable
  always_ff @(posedge gated_clock) begin
    for (int lane = 0; lane < 3; lane++) begin
      new_part[lane] <= part(cov_new, part_select(lane, multiply_word));
      old_part[lane] <= part(cov_old, part_select(lane, multiply_word));
    end
  end

  // window sums
  // a sum requested after edge E+6+w is written by the macro at E+8+w, and
  // the next snapshot of the group, 12 edges later at the least, reads it
  // at E+16+w, so no read can meet a write that is still queued
  logic [2:0][31:0] sum_read;
  logic [2:0][31:0] sum_q;
  logic [2:0]       lane_read;
  logic [2:0]       lane_write;

  assign lane_read = {read_active & (read_word != 3'd7), read_active & (read_word != 3'd7), read_active};
  assign lane_write = {write_active & (write_word != 3'd7), write_active & (write_word != 3'd7), write_active};

  always_ff @(posedge gated_clock) begin
    for (int lane = 0; lane < 3; lane++) begin
      sum_q[lane] <= (context_q.first ? 32'd0 : sum_read[lane]) + 32'(new_part[lane]) - 32'(old_part[lane]);
    end
  end

  doa_sram_sum u_sum0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_request(lane_write[0]),
    .write_address({group_q, write_word}),
    .write_data(sum_q[0]),
    .read_request(lane_read[0]),
    .read_address({group_q, read_word}),
    .read_data(sum_read[0])
  );

  doa_sram_sum u_sum1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_request(lane_write[1]),
    .write_address({group_q, write_word}),
    .write_data(sum_q[1]),
    .read_request(lane_read[1]),
    .read_address({group_q, read_word}),
    .read_data(sum_read[1])
  );

  doa_sram_sum u_sum2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_request(lane_write[2]),
    .write_address({group_q, write_word}),
    .write_data(sum_q[2]),
    .read_request(lane_read[2]),
    .read_address({group_q, read_word}),
    .read_data(sum_read[2])
  );

  // forward-backward entries
  logic signed [32:0] pair_raw;
  logic signed [32:0] diagonal_a;
  logic signed [32:0] diagonal_b;
  logic signed [32:0] double_raw;
  logic signed [32:0] lane0_sum;
  logic signed [32:0] lane1_sum;

  assign lane0_sum = 33'(signed'(sum_q[0]));
  assign lane1_sum = (write_word >= 3'd6) ? lane0_sum : 33'(signed'(sum_q[1]));

  always_ff @(posedge gated_clock) begin
    pair_raw <= lane0_sum + lane1_sum;
    if (phase[5]) begin
      diagonal_a <= pair_raw;
    end
    if (phase[6]) begin
      diagonal_b <= pair_raw;
    end
    double_raw <= {sum_q[2], 1'b0};
  end

  // block shift from the larger diagonal entry
  // the shift lies in -17 to 15, so six-bit arithmetic is exact
  logic signed [5:0] fb_shift;

  always_ff @(posedge gated_clock) begin
    if (phase[6]) begin
      fb_shift <= bit_length((diagonal_a > pair_raw) ? diagonal_a : pair_raw) - 6'd17;
    end
  end

  // row-5 sums and their largest magnitude
  logic signed [31:0] r5_raw [6];
  logic        [31:0] r5_largest;
  logic        [31:0] magnitude1;
  logic        [31:0] magnitude2;
  logic        [31:0] largest_final;
  logic signed [5:0]  r5_shift;

  assign magnitude1 = sum_q[1][31] ? -sum_q[1] : sum_q[1];
  assign magnitude2 = sum_q[2][31] ? -sum_q[2] : sum_q[2];
  assign largest_final = (magnitude1 > magnitude2) ? magnitude1 : magnitude2;

  always_ff @(posedge gated_clock) begin
    if (phase[4]) begin
      r5_raw[0] <= sum_q[2];
      r5_largest <= magnitude2;
    end
    if (phase[5]) begin
      r5_raw[1] <= sum_q[2];
    end
    if (phase[6]) begin
      r5_raw[2] <= sum_q[2];
    end
    if (phase[7]) begin
      r5_raw[3] <= sum_q[2];
    end
    if (phase[5] | phase[6] | phase[7]) begin
      if (magnitude2 > r5_largest) begin
        r5_largest <= magnitude2;
      end
    end
    if (phase[10]) begin
      r5_raw[4] <= sum_q[1];
      r5_raw[5] <= sum_q[2];
      r5_shift <= bit_length(33'((largest_final > r5_largest) ? largest_final : r5_largest)) - 6'd15;
    end
  end

  // normalised outputs
  // one shifter takes c, e and f as they are formed and the other takes
  // a, b and d, so that two shifters serve the ten entries
  logic signed [17:0] stream_scaled;
  logic signed [17:0] held_scaled;
  logic signed [32:0] held_raw;
  logic signed [31:0] r5_first_raw;
  logic signed [31:0] r5_second_raw;
  logic signed [15:0] r5_first_scaled;
  logic signed [15:0] r5_second_scaled;

  assign stream_scaled = scale_fb(pair_raw, fb_shift);
  assign held_raw = phase[7] ? diagonal_a : (phase[8] ? diagonal_b : double_raw);
  assign held_scaled = scale_fb(held_raw, fb_shift);

  assign r5_first_raw = phase[11] ? r5_raw[0] : (phase[12] ? r5_raw[2] : r5_raw[4]);
  assign r5_second_raw = phase[11] ? r5_raw[1] : (phase[12] ? r5_raw[3] : r5_raw[5]);
  assign r5_first_scaled = scale_r5(r5_first_raw, r5_shift);
  assign r5_second_scaled = scale_r5(r5_second_raw, r5_shift);

  always_ff @(posedge gated_clock) begin
    if (phase[7]) begin
      solve_fb.c.re <= stream_scaled;
      solve_fb.a <= held_scaled;
    end
    if (phase[8]) begin
      solve_fb.c.im <= stream_scaled;
      solve_fb.b <= held_scaled;
    end
    if (phase[9]) begin
      solve_fb.e.re <= stream_scaled;
      solve_fb.d.re <= held_scaled;
    end
    if (phase[10]) begin
      solve_fb.e.im <= stream_scaled;
      solve_fb.d.im <= held_scaled;
    end
    if (phase[11]) begin
      solve_fb.f.re <= stream_scaled;
      solve_r5.r51.re <= r5_first_scaled;
      solve_r5.r51.im <= r5_second_scaled;
    end
    if (phase[12]) begin
      solve_fb.f.im <= stream_scaled;
      solve_r5.r52.re <= r5_first_scaled;
      solve_r5.r52.im <= r5_second_scaled;
    end
    if (phase[13]) begin
      solve_r5.r53.re <= r5_first_scaled;
      solve_r5.r53.im <= r5_second_scaled;
      solve_context <= context_q;
    end
  end

endmodule
