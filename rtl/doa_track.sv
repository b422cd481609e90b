module doa_track
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     accept_valid,
  input  logic [5:0]               accept_group,
  input  logic                     accept_first,
  input  logic                     accept_repeat,
  output logic [63:0]              track_busy,
  input  logic                     seed_request,
  input  context_t                 seed_context,
  output logic                     seed_valid,
  output cq_t [2:0]                seeds,
  input  logic                     update_request,
  input  context_t                 update_context,
  input  logic                     psi_valid,
  input  logic signed [2:0] [15:0] psi,
  input  logic [1:0]               psi_order,
  input  logic [7:0]               alpha,
  input  logic [7:0]               beta
);

  // seed schedule, cycles after the edge that samples seed_request
  localparam int SEED_STEPS = 23;
  localparam int STEP_READ = EDGE_SEED_READ - EDGE_SOLVE - 2;
  localparam int STEP_WORD0 = STEP_READ + 3;
  localparam int STEP_ROTATE = STEP_WORD0 + 3;
  localparam int STEP_SEED0 = STEP_ROTATE + 9;

  // words read at E+24 are kept until psi arrives at E+74, or E+75 after the root unit's collect cycle, for every
  // snapshot in between
  localparam int KEPT_EDGES = EDGE_TRACK_WRITE - 1 + collect_cycles(SLOT_CYCLES) - (EDGE_SEED_READ + 3);
  localparam int KEPT = (KEPT_EDGES + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int KEPT_W = KEPT > 1 ? $clog2(KEPT) : 1;

  logic [SEED_STEPS-1:0] seed_step;
  logic                  update_step;
  logic [KEPT_W-1:0]     store_index;
  logic [KEPT_W-1:0]     load_index;
  logic [1:0]            write_pending;
  logic                  gate_enable;
  logic                  gated_clock;

  // port requests
  logic        seed_read;
  logic [1:0]  seed_word;
  logic        write_take;
  logic [1:0]  write_word;
  logic        port_request;
  logic [7:0]  port_address;
  track_t      write_word_data;
  logic [47:0] read_data;
  track_t      read_word;

  // seed datapath
  logic [5:0]         seed_group;
  logic               seed_empty;
  logic signed [15:0] seed_phase [3];
  logic signed [15:0] seed_candidate [3];
  logic signed [15:0] rotate_phase;
  cq_t                seed_held [2];
  logic signed [17:0] rotate_x;
  logic signed [17:0] rotate_y;
  logic signed [15:0] read_sum;
  logic signed [15:0] read_prediction;
  logic signed [15:0] empty_seed;
  logic               close_to_0;
  logic               close_to_1;

  // update datapath
  logic [5:0]         update_group;
  logic               update_full;
  logic               update_repeated;
  logic [7:0]         alpha_q;
  logic [7:0]         beta_q;
  logic               kept_valid [KEPT][3];
  logic signed [15:0] kept_prediction [KEPT][3];
  logic signed [15:0] kept_rate [KEPT][3];
  logic [1:0]         track_count;

  // write stage, slot 0 is the next word to write
  logic [5:0]         write_group;
  logic [7:0]         write_alpha;
  logic [7:0]         write_beta;
  logic               slot_valid [3];
  logic signed [15:0] slot_error [3];
  logic signed [15:0] slot_base [3];
  logic signed [15:0] slot_rate [3];
  logic signed [24:0] psi_step;
  logic signed [24:0] rate_step;
  logic signed [17:0] rate_sum;

  // controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_step <= '0;
      seed_valid <= 1'b0;
      update_step <= 1'b0;
      store_index <= '0;
      load_index <= '0;
      write_pending <= 2'd0;
    end else begin
      seed_step <= {seed_step[SEED_STEPS-2:0], seed_request};
      seed_valid <= seed_step[STEP_SEED0 + 1];
      update_step <= update_request;
      if (seed_step[STEP_WORD0 + 2]) begin
        store_index <= store_index == KEPT_W'(KEPT - 1) ? '0 : store_index + 1'b1;
      end
      if (psi_valid) begin
        load_index <= load_index == KEPT_W'(KEPT - 1) ? '0 : load_index + 1'b1;
      end
      if (psi_valid && !update_repeated) begin
        write_pending <= 2'd3;
      end else if (write_take) begin
        write_pending <= write_pending - 2'd1;
      end
    end
  end

  // busy flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_busy <= '0;
    end else begin
      for (int group = 0; group < 64; group++) begin
        if (accept_valid && !accept_repeat && accept_group == 6'(group)) begin
          track_busy[group] <= 1'b1;
        end else if (write_take && write_pending == 2'd1 && write_group == 6'(group)) begin
          track_busy[group] <= 1'b0;
        end
      end
    end
  end

  // reads keep their edges and writes take the free ones
  always_comb begin
    seed_read = |seed_step[STEP_READ +: 3];
    seed_word = {seed_step[STEP_READ + 2], seed_step[STEP_READ + 1]};
    write_take = write_pending != 2'd0 && !seed_read;
    write_word = 2'd3 - write_pending;
    port_request = seed_read | write_take;
    if (seed_read) begin
      port_address = {seed_group, seed_word};
    end else begin
      port_address = {write_group, write_word};
    end
  end

  assign gate_enable = seed_request | (|seed_step) | update_request | update_step
                     | psi_valid | (write_pending != 2'd0);

  doa_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  doa_sram_track u_track (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(port_request),
    .write(write_take),
    .address(port_address),
    .write_data({15'd0, write_word_data}),
    .read_data(read_data)
  );

  assign read_word = read_data[$bits(track_t)-1:0];

  // prediction of the word being read
  always_comb begin
    case (seed_step[STEP_WORD0 +: 3])
      3'b010: empty_seed = EMPTY_SEED1;
      3'b100: empty_seed = EMPTY_SEED2;
      default: empty_seed = EMPTY_SEED0;
    endcase
    read_sum = read_word.psi + read_word.rate;
    if (read_word.valid && !seed_empty) begin
      read_prediction = read_sum;
    end else begin
      read_prediction = empty_seed;
    end
  end

  // seed separation
  function automatic logic close(input logic signed [15:0] a, input logic signed [15:0] b);
    logic signed [15:0] difference;
    difference = a - b;
    return difference > -16'sd2048 && difference < 16'sd2048;
  endfunction

  assign close_to_0 = close(seed_step[STEP_WORD0 + 3] ? seed_candidate[2] : seed_candidate[1], seed_phase[0]);
  assign close_to_1 = close(seed_candidate[2], seed_phase[1]);

  // seeds
  always_ff @(posedge gated_clock) begin
    if (seed_request) begin
      seed_group <= seed_context.group;
      seed_empty <= seed_context.first | seed_context.repeated;
    end

    if (seed_step[STEP_WORD0]) begin
      seed_phase[0] <= read_prediction;
    end
    if (seed_step[STEP_WORD0 + 1]) begin
      seed_candidate[1] <= read_prediction;
    end
    if (seed_step[STEP_WORD0 + 2]) begin
      seed_candidate[2] <= read_prediction;
      seed_phase[1] <= close_to_0 ? seed_phase[0] + SEED_OFFSET : seed_candidate[1];
    end
    if (seed_step[STEP_WORD0 + 3]) begin
      seed_phase[2] <= close_to_0 || close_to_1 ? seed_phase[1] + SEED_OFFSET : seed_candidate[2];
    end

    for (int k = 0; k < 3; k++) begin
      if (seed_step[STEP_ROTATE + k]) begin
        rotate_phase <= seed_phase[k];
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (seed_step[STEP_SEED0 + k]) begin
        seed_held[k].re <= rotate_x;
        seed_held[k].im <= rotate_y;
      end
    end
  end

  // the last seed is presented straight from the rotator's output register
  assign seeds[0] = seed_held[0];
  assign seeds[1] = seed_held[1];
  assign seeds[2].re = rotate_x;
  assign seeds[2].im = rotate_y;

  doa_cordic_rot u_rotate (
    .clk(gated_clock),
    .phase(rotate_phase),
    .x(rotate_x),
    .y(rotate_y)
  );

  // words kept for the update
  always_ff @(posedge gated_clock) begin
    for (int k = 0; k < 3; k++) begin
      if (seed_step[STEP_WORD0 + k]) begin
        kept_valid[store_index][k] <= read_word.valid & ~seed_empty;
        kept_prediction[store_index][k] <= read_sum;
        kept_rate[store_index][k] <= read_word.rate;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (update_request) begin
      update_group <= update_context.group;
      update_full <= update_context.full;
      update_repeated <= update_context.repeated;
    end

    if (update_step) begin
      alpha_q <= alpha;
      beta_q <= beta;
    end
  end

  // alpha-beta error, or the fresh phase of a track that was not valid
  assign track_count = update_full ? psi_order : 2'd0;

  always_ff @(posedge gated_clock) begin
    if (psi_valid) begin
      write_group <= update_group;
      write_alpha <= alpha_q;
      write_beta <= beta_q;
      for (int k = 0; k < 3; k++) begin
        slot_valid[k] <= k < track_count;
        if (k >= track_count) begin
          slot_error[k] <= 16'sd0;
          slot_base[k] <= 16'sd0;
          slot_rate[k] <= 16'sd0;
        end else if (kept_valid[load_index][k]) begin
          slot_error[k] <= psi[k] - kept_prediction[load_index][k];
          slot_base[k] <= kept_prediction[load_index][k];
          slot_rate[k] <= kept_rate[load_index][k];
        end else begin
          slot_error[k] <= 16'sd0;
          slot_base[k] <= psi[k];
          slot_rate[k] <= 16'sd0;
        end
      end
    end else if (write_take) begin
      for (int k = 0; k < 2; k++) begin
        slot_valid[k] <= slot_valid[k + 1];
        slot_error[k] <= slot_error[k + 1];
        slot_base[k] <= slot_base[k + 1];
        slot_rate[k] <= slot_rate[k + 1];
      end
    end
  end

  // word written at this edge
  always_comb begin
    psi_step = $signed({1'b0, write_alpha}) * slot_error[0];
    rate_step = $signed({1'b0, write_beta}) * slot_error[0];
    rate_sum = slot_rate[0] + $signed(rate_step[24:8]);
    write_word_data.valid = slot_valid[0];
    write_word_data.psi = slot_base[0] + psi_step[23:8];
    if (rate_sum > 18'sd32767) begin
      write_word_data.rate = 16'sh7FFF;
    end else if (rate_sum < -18'sd32768) begin
      write_word_data.rate = 16'sh8000;
    end else begin
      write_word_data.rate = rate_sum[15:0];
    end
  end

endmodule
