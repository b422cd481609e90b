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

  // words of a lane at which a multiplier operand takes a candidate
  // operand 0 multiplies x_j.i and operand 1 multiplies x_j.q, both from row i (candidate 2 r is I_r and
  // 2 r + 1 is Q_r), and operand 2 is row j itself (candidate r)
  function automatic logic [7:0] operand_words(input int lane, input int operand, input int candidate);
    logic [7:0] words;
    logic [6:0] select;
    int         row_i;
    int         row_j;
    int         imaginary;
    words = '0;
    for (int word = 0; word < 8; word++) begin
      select = part_select(lane, 3'(word));
      row_i = int'(select[5:3]);
      row_j = int'(select[2:0]);
      imaginary = int'(select[6]);
      if (lane == 0 || word < 7) begin
        if (operand == 0) begin
          words[word] = candidate == 2 * row_i + imaginary;
        end else if (operand == 1) begin
          words[word] = candidate == 2 * row_i + 1 - imaginary;
        end else begin
          words[word] = candidate == row_j;
        end
      end
    end
    return words;
  endfunction

  function automatic logic [15:0] candidate_value(input snapshot_t snapshot, input int candidate);
    return candidate[0] ? snapshot[candidate / 2].q : snapshot[candidate / 2].i;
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
  logic       write_active;
  logic [2:0] write_word;

  assign read_active = |phase[7:0];
  assign read_word = encode(phase[7:0]);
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
  logic [2:0] lane_first_q;

  // each lane keeps its own copy of the first flag, which clears 32 bits of the sum
  always_ff @(posedge gated_clock) begin
    if (accept_valid) begin
      group_q <= accept_group;
    end
    if (cov_start) begin
      context_q <= cov_context;
      lane_first_q <= {3{cov_context.first}};
    end
  end

  // products
  // operands are chosen at the edge ahead from the next word, so that only an and-or of the
  // snapshot ports sits in front of each multiplier
  logic signed [28:0] new_part [3];
  logic signed [28:0] old_part [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [15:0] new_first [10];
    logic [15:0] new_second [10];
    logic [15:0] old_first [10];
    logic [15:0] old_second [10];
    sample_t     new_column [5];
    sample_t     old_column [5];
    logic        subtract_q;

    for (genvar candidate = 0; candidate < 10; candidate++) begin : g_candidate
      localparam logic [7:0] FIRST_WORDS = operand_words(lane, 0, candidate);
      localparam logic [7:0] SECOND_WORDS = operand_words(lane, 1, candidate);

      logic first_select_q;
      logic second_select_q;

      if (FIRST_WORDS != '0) begin : g_first
        always_ff @(posedge gated_clock) begin
          first_select_q <= |(phase[8:1] & FIRST_WORDS);
        end
      end else begin : g_no_first
        assign first_select_q = 1'b0;
      end

      if (SECOND_WORDS != '0) begin : g_second
        always_ff @(posedge gated_clock) begin
          second_select_q <= |(phase[8:1] & SECOND_WORDS);
        end
      end else begin : g_no_second
        assign second_select_q = 1'b0;
      end

      assign new_first[candidate] = first_select_q ? candidate_value(cov_new, candidate) : 16'd0;
      assign new_second[candidate] = second_select_q ? candidate_value(cov_new, candidate) : 16'd0;
      assign old_first[candidate] = first_select_q ? candidate_value(cov_old, candidate) : 16'd0;
      assign old_second[candidate] = second_select_q ? candidate_value(cov_old, candidate) : 16'd0;
    end

    for (genvar row = 0; row < 5; row++) begin : g_column
      localparam logic [7:0] COLUMN_WORDS = operand_words(lane, 2, row);

      logic column_select_q;

      if (COLUMN_WORDS != '0) begin : g_used
        always_ff @(posedge gated_clock) begin
          column_select_q <= |(phase[8:1] & COLUMN_WORDS);
        end
      end else begin : g_unused
        assign column_select_q = 1'b0;
      end

      assign new_column[row] = column_select_q ? cov_new[row] : '0;
      assign old_column[row] = column_select_q ? cov_old[row] : '0;
    end

    always_ff @(posedge gated_clock) begin
      subtract_q <= part_select(lane, encode(phase[8:1]))[6];
    end

    logic [15:0] new_first_operand;
    logic [15:0] new_second_operand;
    logic [15:0] old_first_operand;
    logic [15:0] old_second_operand;
    sample_t     new_column_operand;
    sample_t     old_column_operand;

    always_comb begin
      new_first_operand = '0;
      new_second_operand = '0;
      old_first_operand = '0;
      old_second_operand = '0;
      for (int candidate = 0; candidate < 10; candidate++) begin
        new_first_operand |= new_first[candidate];
        new_second_operand |= new_second[candidate];
        old_first_operand |= old_first[candidate];
        old_second_operand |= old_second[candidate];
      end
      new_column_operand = '0;
      old_column_operand = '0;
      for (int row = 0; row < 5; row++) begin
        new_column_operand |= new_column[row];
        old_column_operand |= old_column[row];
      end
    end

    // the products are kept apart in synthesis, so that their arithmetic is proved on its own
    logic signed [28:0] new_part_d;
    logic signed [28:0] old_part_d;

    doa_part u_new_part (
      .first(new_first_operand),
      .second(new_second_operand),
      .column(new_column_operand),
      .subtract(subtract_q),
      .part(new_part_d)
    );

    doa_part u_old_part (
      .first(old_first_operand),
      .second(old_second_operand),
      .column(old_column_operand),
      .subtract(subtract_q),
      .part(old_part_d)
    );

    // parts and sums are used in the cycle after they are loaded, so they
    // load at every edge of the gated clock and need no enable
    always_ff @(posedge gated_clock) begin
      new_part[lane] <= new_part_d;
      old_part[lane] <= old_part_d;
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
      sum_q[lane] <= (lane_first_q[lane] ? 32'd0 : sum_read[lane]) + 32'(new_part[lane]) - 32'(old_part[lane]);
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

  // length of the larger diagonal entry
  logic [5:0] fb_length;

  always_ff @(posedge gated_clock) begin
    if (phase[6]) begin
      fb_length <= bit_length((diagonal_a > pair_raw) ? diagonal_a : pair_raw);
    end
  end

  // row-5 sums and the length of their largest magnitude
  // the length of the largest magnitude is that of the or of all magnitudes, which needs no compare
  logic signed [31:0] r5_raw [6];
  logic        [31:0] r5_bits;
  logic        [31:0] magnitude1;
  logic        [31:0] magnitude2;
  logic        [5:0]  r5_length;

  assign magnitude1 = sum_q[1][31] ? -sum_q[1] : sum_q[1];
  assign magnitude2 = sum_q[2][31] ? -sum_q[2] : sum_q[2];

  always_ff @(posedge gated_clock) begin
    if (phase[4]) begin
      r5_raw[0] <= sum_q[2];
      r5_bits <= magnitude2;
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
      r5_bits <= r5_bits | magnitude2;
    end
    if (phase[10]) begin
      r5_raw[4] <= sum_q[1];
      r5_raw[5] <= sum_q[2];
      r5_length <= bit_length({1'b0, r5_bits | magnitude1 | magnitude2});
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

  assign held_raw = phase[7] ? diagonal_a : (phase[8] ? diagonal_b : double_raw);

  doa_scale_fb u_stream_scale (
    .value(pair_raw),
    .length(fb_length),
    .scaled(stream_scaled)
  );

  doa_scale_fb u_held_scale (
    .value(held_raw),
    .length(fb_length),
    .scaled(held_scaled)
  );

  assign r5_first_raw = phase[11] ? r5_raw[0] : (phase[12] ? r5_raw[2] : r5_raw[4]);
  assign r5_second_raw = phase[11] ? r5_raw[1] : (phase[12] ? r5_raw[3] : r5_raw[5]);

  doa_scale_r5 u_r5_first_scale (
    .value(r5_first_raw),
    .length(r5_length),
    .scaled(r5_first_scaled)
  );

  doa_scale_r5 u_r5_second_scale (
    .value(r5_second_raw),
    .length(r5_length),
    .scaled(r5_second_scaled)
  );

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
