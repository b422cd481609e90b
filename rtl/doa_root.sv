module doa_root
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       root_start,
  input  context_t   root_context,
  input  logic [1:0] root_order,
  input  cq_t  [2:0] root_coef,
  input  logic       root_clamp,
  input  logic [7:0] root_quality,
  input  r5_t        root_r5,
  input  cq_t  [2:0] seeds,
  output logic       angle_start,
  output context_t   angle_context,
  output logic [1:0] angle_order,
  output cq_t  [2:0] angle_roots,
  output logic       angle_clamp,
  output logic [7:0] angle_quality,
  output r5_t        angle_r5
);

  localparam int ROOT_CYCLES = EDGE_ANGLE - EDGE_ROOT;
  localparam int ENGINES = (ROOT_CYCLES + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int TURN_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // engine turn
  logic [TURN_W-1:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (root_start) begin
      turn <= (turn == TURN_W'(ENGINES - 1)) ? '0 : turn + 1'b1;
    end
  end

  // datapath clock
  logic [ENGINES-1:0] busy;
  logic               gated_clock;

  doa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(root_start | (|busy)),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // engines
  logic [ENGINES-1:0] done;
  context_t           done_context [ENGINES];
  logic [1:0]         done_order [ENGINES];
  cq_t  [2:0]         done_roots [ENGINES];
  logic [ENGINES-1:0] done_clamp;
  logic [7:0]         done_quality [ENGINES];
  r5_t                done_r5 [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    doa_root_engine u_engine (
      .clk(clk),
      .gated_clock(gated_clock),
      .rst_n(rst_n),
      .start(root_start && turn == TURN_W'(e)),
      .start_context(root_context),
      .start_order(root_order),
      .start_coef(root_coef),
      .start_clamp(root_clamp),
      .start_quality(root_quality),
      .start_r5(root_r5),
      .start_seeds(seeds),
      .busy(busy[e]),
      .done(done[e]),
      .done_context(done_context[e]),
      .done_order(done_order[e]),
      .done_roots(done_roots[e]),
      .done_clamp(done_clamp[e]),
      .done_quality(done_quality[e]),
      .done_r5(done_r5[e])
    );
  end

  // output registers
  logic [TURN_W-1:0] finished;

  always_comb begin
    finished = '0;
    for (int e = 1; e < ENGINES; e++) begin
      if (done[e]) begin
        finished = TURN_W'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_start <= 1'b0;
    end else begin
      angle_start <= |done;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (|done) begin
      angle_context <= done_context[finished];
      angle_order <= done_order[finished];
      angle_roots <= done_roots[finished];
      angle_clamp <= done_clamp[finished];
      angle_quality <= done_quality[finished];
      angle_r5 <= done_r5[finished];
    end
  end

endmodule
