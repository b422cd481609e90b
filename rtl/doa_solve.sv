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
  output logic [lanes(SLOT_CYCLES)-1:0]            root_start,
  output context_t [lanes(SLOT_CYCLES)-1:0]        root_context,
  output logic [lanes(SLOT_CYCLES)-1:0][1:0]       root_order,
  output cq_t [lanes(SLOT_CYCLES)-1:0][2:0]        root_coef,
  output logic [lanes(SLOT_CYCLES)-1:0]            root_clamp,
  output logic [lanes(SLOT_CYCLES)-1:0][7:0]       root_quality,
  output r5_t [lanes(SLOT_CYCLES)-1:0]             root_r5
);

  localparam int ENGINES = lanes(SLOT_CYCLES);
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

  // lead coefficient and output registers of each lane
  // Each engine has its own output registers, read only by the root engine of its lane, so nothing is
  // selected between the engines' last step and the root unit.
  for (genvar e = 0; e < ENGINES; e++) begin : g_lane
    // coefficient m - 1, the negated last factor
    cq_t lead_factor;
    logic signed [Q_W:0] lead_re;
    logic signed [Q_W:0] lead_im;
    logic lead_clamp;
    cq_t lead;

    always_comb begin
      case (engine_order[e])
        2'd1: lead_factor = engine_l21[e];
        2'd2: lead_factor = engine_l32[e];
        default: lead_factor = engine_l43[e];
      endcase
    end

    assign lead_re = -(Q_W+1)'(lead_factor.re);
    assign lead_im = -(Q_W+1)'(lead_factor.im);
    assign lead_clamp = lead_re[Q_W] != lead_re[Q_W-1] || lead_im[Q_W] != lead_im[Q_W-1];
    assign lead.re = lead_re[Q_W] != lead_re[Q_W-1] ? Q_W'({1'b0, {(Q_W-1){1'b1}}}) : lead_re[Q_W-1:0];
    assign lead.im = lead_im[Q_W] != lead_im[Q_W-1] ? Q_W'({1'b0, {(Q_W-1){1'b1}}}) : lead_im[Q_W-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        root_start[e] <= 1'b0;
      end else begin
        root_start[e] <= done[e];
      end
    end

    always_ff @(posedge gated_clock) begin
      if (done[e]) begin
        root_context[e] <= engine_context[e];
        root_r5[e] <= engine_r5[e];
        root_order[e] <= engine_order[e];
        root_quality[e] <= engine_quality[e];
        case (engine_order[e])
          2'd0: begin
            root_coef[e] <= '0;
            root_clamp[e] <= 1'b0;
          end
          2'd1: begin
            root_coef[e][2] <= '0;
            root_coef[e][1] <= '0;
            root_coef[e][0] <= lead;
            root_clamp[e] <= engine_clamp[e] | lead_clamp;
          end
          2'd2: begin
            root_coef[e][2] <= '0;
            root_coef[e][1] <= lead;
            root_coef[e][0] <= engine_h0[e];
            root_clamp[e] <= engine_clamp[e] | lead_clamp;
          end
          default: begin
            root_coef[e][2] <= lead;
            root_coef[e][1] <= engine_g1[e];
            root_coef[e][0] <= engine_g0[e];
            root_clamp[e] <= engine_clamp[e] | lead_clamp;
          end
        endcase
      end
    end
  end

endmodule
