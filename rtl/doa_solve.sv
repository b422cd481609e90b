module doa_solve
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        solve_start,
  input  context_t    solve_context,
  input  fb_t         solve_fb,
  input  r5_t         solve_r5,
  input  logic [7:0]  order_fraction,
  output logic        root_start,
  output context_t    root_context,
  output logic [1:0]  root_order,
  output cq_t [2:0]   root_coef,
  output logic        root_clamp,
  output logic [7:0]  root_quality,
  output r5_t         root_r5
);

  localparam int LENGTH = EDGE_ROOT - EDGE_SOLVE;
  localparam int ENGINES = (LENGTH + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int TURN_W = ENGINES > 1 ? $clog2(ENGINES) : 1;

  // dealing
  logic [TURN_W-1:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (solve_start) begin
      turn <= (turn == TURN_W'(ENGINES - 1)) ? '0 : turn + 1'b1;
    end
  end

  // clock gate
  logic [ENGINES-1:0] busy;
  logic gated_clock;

  doa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(solve_start | (|busy)),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // engines
  logic [ENGINES-1:0] done;
  context_t engine_context [ENGINES];
  r5_t engine_r5 [ENGINES];
  logic [1:0] engine_order [ENGINES];
  logic engine_clamp [ENGINES];
  logic [7:0] engine_quality [ENGINES];
  cq_t engine_l21 [ENGINES];
  cq_t engine_l32 [ENGINES];
  cq_t engine_l43 [ENGINES];
  cq_t engine_h0 [ENGINES];
  cq_t engine_g1 [ENGINES];
  cq_t engine_g0 [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    doa_solve_engine u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .datapath_clock(gated_clock),
      .start(solve_start && turn == TURN_W'(e)),
      .start_context(solve_context),
      .start_fb(solve_fb),
      .start_r5(solve_r5),
      .order_fraction(order_fraction),
      .busy(busy[e]),
      .done(done[e]),
      .result_context(engine_context[e]),
      .result_r5(engine_r5[e]),
      .result_order(engine_order[e]),
      .result_clamp(engine_clamp[e]),
      .result_quality(engine_quality[e]),
      .result_l21(engine_l21[e]),
      .result_l32(engine_l32[e]),
      .result_l43(engine_l43[e]),
      .result_h0(engine_h0[e]),
      .result_g1(engine_g1[e]),
      .result_g0(engine_g0[e])
    );
  end

  // finishing engine
  context_t finish_context;
  r5_t finish_r5;
  logic [1:0] finish_order;
  logic finish_clamp;
  logic [7:0] finish_quality;
  cq_t finish_l21;
  cq_t finish_l32;
  cq_t finish_l43;
  cq_t finish_h0;
  cq_t finish_g1;
  cq_t finish_g0;

  always_comb begin
    finish_context = engine_context[0];
    finish_r5 = engine_r5[0];
    finish_order = engine_order[0];
    finish_clamp = engine_clamp[0];
    finish_quality = engine_quality[0];
    finish_l21 = engine_l21[0];
    finish_l32 = engine_l32[0];
    finish_l43 = engine_l43[0];
    finish_h0 = engine_h0[0];
    finish_g1 = engine_g1[0];
    finish_g0 = engine_g0[0];
    for (int e = 1; e < ENGINES; e++) begin
      if (done[e]) begin
        finish_context = engine_context[e];
        finish_r5 = engine_r5[e];
        finish_order = engine_order[e];
        finish_clamp = engine_clamp[e];
        finish_quality = engine_quality[e];
        finish_l21 = engine_l21[e];
        finish_l32 = engine_l32[e];
        finish_l43 = engine_l43[e];
        finish_h0 = engine_h0[e];
        finish_g1 = engine_g1[e];
        finish_g0 = engine_g0[e];
      end
    end
  end

  // coefficient m - 1, the negated last factor
  cq_t lead_factor;
  logic signed [Q_W:0] lead_re;
  logic signed [Q_W:0] lead_im;
  logic lead_clamp;
  cq_t lead;

  always_comb begin
    case (finish_order)
      2'd1: lead_factor = finish_l21;
      2'd2: lead_factor = finish_l32;
      default: lead_factor = finish_l43;
    endcase
  end

  assign lead_re = -(Q_W+1)'(lead_factor.re);
  assign lead_im = -(Q_W+1)'(lead_factor.im);
  assign lead_clamp = lead_re[Q_W] != lead_re[Q_W-1] || lead_im[Q_W] != lead_im[Q_W-1];
  assign lead.re = lead_re[Q_W] != lead_re[Q_W-1] ? Q_W'({1'b0, {(Q_W-1){1'b1}}}) : lead_re[Q_W-1:0];
  assign lead.im = lead_im[Q_W] != lead_im[Q_W-1] ? Q_W'({1'b0, {(Q_W-1){1'b1}}}) : lead_im[Q_W-1:0];

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_start <= 1'b0;
    end else begin
      root_start <= |done;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (|done) begin
      root_context <= finish_context;
      root_r5 <= finish_r5;
      root_order <= finish_order;
      root_quality <= finish_quality;
      case (finish_order)
        2'd0: begin
          root_coef <= '0;
          root_clamp <= 1'b0;
        end
        2'd1: begin
          root_coef[2] <= '0;
          root_coef[1] <= '0;
          root_coef[0] <= lead;
          root_clamp <= finish_clamp | lead_clamp;
        end
        2'd2: begin
          root_coef[2] <= '0;
          root_coef[1] <= lead;
          root_coef[0] <= finish_h0;
          root_clamp <= finish_clamp | lead_clamp;
        end
        default: begin
          root_coef[2] <= lead;
          root_coef[1] <= finish_g1;
          root_coef[0] <= finish_g0;
          root_clamp <= finish_clamp | lead_clamp;
        end
      endcase
    end
  end

endmodule
