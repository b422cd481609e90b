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
  cq_t [2:0] engine_coef [ENGINES];
  logic engine_clamp [ENGINES];
  logic [7:0] engine_quality [ENGINES];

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
      .result_coef(engine_coef[e]),
      .result_clamp(engine_clamp[e]),
      .result_quality(engine_quality[e])
    );
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_start <= 1'b0;
    end else begin
      root_start <= |done;
    end
  end

  always_ff @(posedge gated_clock) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (done[e]) begin
        root_context <= engine_context[e];
        root_r5 <= engine_r5[e];
        root_order <= engine_order[e];
        root_coef <= engine_coef[e];
        root_clamp <= engine_clamp[e];
        root_quality <= engine_quality[e];
      end
    end
  end

endmodule
