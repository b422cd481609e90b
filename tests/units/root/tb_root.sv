module tb_root;
  import doa_pkg::*;

  parameter int SLOT_CYCLES = 16;

  localparam int LATENCY = EDGE_ANGLE - EDGE_ROOT;

  typedef struct packed {
    logic [2:0] pad;
    logic [7:0] gap;
    logic [1:0] order;
    logic       clamp;
    logic [7:0] quality;
    context_t   snapshot;
    cq_t  [2:0] coef;
    r5_t        r5;
    cq_t  [2:0] seeds;
    cq_t  [2:0] roots;
    logic       root_clamp;
  } vector_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic       root_start = 1'b0;
  context_t   root_context;
  logic [1:0] root_order;
  cq_t  [2:0] root_coef;
  logic       root_clamp;
  logic [7:0] root_quality;
  r5_t        root_r5;
  cq_t  [2:0] seeds;
  logic       angle_start;
  context_t   angle_context;
  logic [1:0] angle_order;
  cq_t  [2:0] angle_roots;
  logic       angle_clamp;
  logic [7:0] angle_quality;
  r5_t        angle_r5;

  doa_root #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .root_start(root_start),
    .root_context(root_context),
    .root_order(root_order),
    .root_coef(root_coef),
    .root_clamp(root_clamp),
    .root_quality(root_quality),
    .root_r5(root_r5),
    .seeds(seeds),
    .angle_start(angle_start),
    .angle_context(angle_context),
    .angle_order(angle_order),
    .angle_roots(angle_roots),
    .angle_clamp(angle_clamp),
    .angle_quality(angle_quality),
    .angle_r5(angle_r5)
  );

  // vectors
  vector_t vectors [];
  string   path;
  int      count;

  initial begin
    if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count) || count < 1) begin
      $fatal(1, "no vectors: give +vectors=FILE and +count=N");
    end
    vectors = new[count];
    $readmemh(path, vectors);
    if ($isunknown(vectors[count-1])) begin
      $fatal(1, "%s holds fewer than %0d vectors", path, count);
    end
  end

  // stimulus
  int edge_count = 0;
  int issued = 0;
  int next_edge = 4;
  int expected_edge [$];
  int expected_index [$];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    root_start <= 1'b0;
    root_context <= 'x;
    root_order <= 'x;
    root_coef <= 'x;
    root_clamp <= 1'bx;
    root_quality <= 'x;
    root_r5 <= 'x;
    seeds <= 'x;
    if (edge_count == 2) begin
      rst_n <= 1'b1;
    end
    if (edge_count == next_edge && issued < count) begin
      root_start <= 1'b1;
      root_context <= vectors[issued].snapshot;
      root_order <= vectors[issued].order;
      root_coef <= vectors[issued].coef;
      root_clamp <= vectors[issued].clamp;
      root_quality <= vectors[issued].quality;
      root_r5 <= vectors[issued].r5;
      seeds <= vectors[issued].seeds;
      expected_edge.push_back(edge_count + LATENCY + 1);
      expected_index.push_back(issued);
      next_edge <= edge_count + int'(vectors[issued].gap);
      issued <= issued + 1;
    end
  end

  // checks, sampled one edge after the result is registered
  int passed = 0;
  int failed = 0;

  function automatic string show(cq_t [2:0] roots);
    return $sformatf("(%0d,%0d) (%0d,%0d) (%0d,%0d)", roots[0].re, roots[0].im,
                     roots[1].re, roots[1].im, roots[2].re, roots[2].im);
  endfunction

  always @(posedge clk) begin
    if (rst_n && angle_start !== 1'b0) begin
      if (expected_edge.size() == 0 || expected_edge[0] != edge_count) begin
        $error("angle_start at edge %0d with no result due", edge_count);
        failed++;
      end else begin
        automatic int index = expected_index.pop_front();
        automatic vector_t v = vectors[index];
        void'(expected_edge.pop_front());
        if (angle_roots !== v.roots || angle_clamp !== v.root_clamp || angle_order !== v.order
            || angle_context !== v.snapshot || angle_quality !== v.quality || angle_r5 !== v.r5) begin
          $error("case %0d order %0d: roots %s clamp %b, expected %s clamp %b", index, v.order,
                 show(angle_roots), angle_clamp, show(v.roots), v.root_clamp);
          failed++;
        end else begin
          passed++;
        end
      end
    end
    if (expected_edge.size() != 0 && expected_edge[0] < edge_count) begin
      $error("no angle_start at edge %0d for case %0d", expected_edge[0], expected_index[0]);
      void'(expected_edge.pop_front());
      void'(expected_index.pop_front());
      failed++;
    end
  end

  // end of run
  initial begin
    wait (issued == count && expected_edge.size() == 0);
    repeat (30) @(posedge clk);
    $display("root unit bench at SLOT_CYCLES %0d", SLOT_CYCLES);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "root unit bench failed");
    end
    $finish;
  end

endmodule
