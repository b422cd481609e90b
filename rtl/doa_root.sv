module doa_root
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [lanes(SLOT_CYCLES)-1:0]      root_start,
  input  context_t [lanes(SLOT_CYCLES)-1:0]  root_context,
  input  logic [lanes(SLOT_CYCLES)-1:0][1:0] root_order,
  input  cq_t [lanes(SLOT_CYCLES)-1:0][2:0]  root_coef,
  input  logic [lanes(SLOT_CYCLES)-1:0]      root_clamp,
  input  logic [lanes(SLOT_CYCLES)-1:0][7:0] root_quality,
  input  r5_t [lanes(SLOT_CYCLES)-1:0]       root_r5,
  input  cq_t  [2:0] seeds,
  output logic       angle_start,
  output context_t   angle_context,
  output logic [1:0] angle_order,
  output cq_t  [2:0] angle_roots,
  output logic       angle_clamp,
  output logic [7:0] angle_quality,
  output r5_t        angle_r5
);

  // one engine in each lane, which is as many as the root schedule needs or one more
  localparam int ENGINES = lanes(SLOT_CYCLES);
  localparam int COLLECT = collect_cycles(SLOT_CYCLES);
  localparam int TURN_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // engine turn
  logic [TURN_W-1:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (|root_start) begin
      turn <= (turn == TURN_W'(ENGINES - 1)) ? '0 : turn + 1'b1;
    end
  end

  // datapath clock
  logic [ENGINES-1:0] busy;
  logic [ENGINES-1:0] ready;
  logic               gated_clock;

  doa_clock_gate u_clock_gate (
    .clk(clk),
    .enable((|root_start) | (|busy) | (COLLECT > 0 && (|ready))),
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
      .start(ENGINES > 1 ? root_start[e] : root_start[e] && turn == TURN_W'(e)),
      .start_context(root_context[e]),
      .start_order(root_order[e]),
      .start_coef(root_coef[e]),
      .start_clamp(root_clamp[e]),
      .start_quality(root_quality[e]),
      .start_r5(root_r5[e]),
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

  // held engine results
  // With one lane the engine's last step goes straight into the output registers. With more, each engine's
  // result first waits a cycle in registers of its own, so that the selection between the engines starts a
  // cycle of its own; the result unit pads one cycle less.
  context_t           ready_context [ENGINES];
  logic [1:0]         ready_order [ENGINES];
  cq_t  [2:0]         ready_roots [ENGINES];
  logic [ENGINES-1:0] ready_clamp;
  logic [7:0]         ready_quality [ENGINES];
  r5_t                ready_r5 [ENGINES];

  if (COLLECT > 0) begin : g_held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready <= '0;
      end else begin
        ready <= done;
      end
    end

    always_ff @(posedge gated_clock) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (done[e]) begin
          ready_context[e] <= done_context[e];
          ready_order[e] <= done_order[e];
          ready_roots[e] <= done_roots[e];
          ready_clamp[e] <= done_clamp[e];
          ready_quality[e] <= done_quality[e];
          ready_r5[e] <= done_r5[e];
        end
      end
    end
  end else begin : g_direct
    assign ready = done;
    assign ready_context = done_context;
    assign ready_order = done_order;
    assign ready_roots = done_roots;
    assign ready_clamp = done_clamp;
    assign ready_quality = done_quality;
    assign ready_r5 = done_r5;
  end

  // collect
  // A chain of two-way selections, not an indexed read, so that a bit that no unit reads stays visibly unread.
  context_t   collect_context;
  logic [1:0] collect_order;
  cq_t  [2:0] collect_roots;
  logic       collect_clamp;
  logic [7:0] collect_quality;
  r5_t        collect_r5;

  always_comb begin
    collect_context = ready_context[0];
    collect_order = ready_order[0];
    collect_roots = ready_roots[0];
    collect_clamp = ready_clamp[0];
    collect_quality = ready_quality[0];
    collect_r5 = ready_r5[0];
    for (int e = 1; e < ENGINES; e++) begin
      if (ready[e]) begin
        collect_context = ready_context[e];
        collect_order = ready_order[e];
        collect_roots = ready_roots[e];
        collect_clamp = ready_clamp[e];
        collect_quality = ready_quality[e];
        collect_r5 = ready_r5[e];
      end
    end
  end

  // output registers

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_start <= 1'b0;
    end else begin
      angle_start <= |ready;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (|ready) begin
      angle_context <= collect_context;
      angle_order <= collect_order;
      angle_roots <= collect_roots;
      angle_clamp <= collect_clamp;
      angle_quality <= collect_quality;
      angle_r5 <= collect_r5;
    end
  end

endmodule
