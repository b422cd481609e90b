module tb_covariance
  import doa_pkg::*;
#(
  parameter string VECTORS = "."
);

  localparam int MAX_CYCLES = 20000;

  logic       clk = 1'b0;
  logic       rst_n;
  logic       scan_en = 1'b0;
  logic       accept_valid;
  logic [5:0] accept_group;
  logic       cov_start;
  context_t   cov_context;
  snapshot_t  cov_new;
  snapshot_t  cov_old;
  logic       solve_start;
  context_t   solve_context;
  fb_t        solve_fb;
  r5_t        solve_r5;

  doa_covariance dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .accept_valid(accept_valid),
    .accept_group(accept_group),
    .cov_start(cov_start),
    .cov_context(cov_context),
    .cov_new(cov_new),
    .cov_old(cov_old),
    .solve_start(solve_start),
    .solve_context(solve_context),
    .solve_fb(solve_fb),
    .solve_r5(solve_r5)
  );

  always #4 clk = ~clk;

  typedef struct packed {
    logic [1:0] unused;
    logic       rst_n;
    logic       accept_valid;
    logic [5:0] accept_group;
    logic       cov_start;
    context_t   cov_context;
    snapshot_t  cov_new;
    snapshot_t  cov_old;
  } stimulus_t;

  typedef struct packed {
    logic [1:0] unused;
    logic       solve_start;
    context_t   solve_context;
    fb_t        solve_fb;
    r5_t        solve_r5;
  } expected_t;

  stimulus_t   stimulus [MAX_CYCLES];
  expected_t   expected [MAX_CYCLES];
  logic [31:0] cycle_count [1];

  int checks = 0;
  int failures = 0;
  int results = 0;

  task automatic compare(input string name, input int edge_index, input logic [179:0] actual, input logic [179:0] wanted);
    checks++;
    if (actual !== wanted) begin
      failures++;
      if (failures <= 10) begin
        $display("edge %0d: %s is %h, model gives %h", edge_index, name, actual, wanted);
      end
    end
  endtask

  initial begin
    int handle;
    handle = $fopen({VECTORS, "/cycles.hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "no vectors in %s", VECTORS);
    end
    $fclose(handle);
    $readmemh({VECTORS, "/cycles.hex"}, cycle_count);
    $readmemh({VECTORS, "/stimulus.hex"}, stimulus);
    $readmemh({VECTORS, "/expected.hex"}, expected);
    if (cycle_count[0] == 0 || cycle_count[0] > MAX_CYCLES) begin
      $fatal(1, "bad cycle count %0d", cycle_count[0]);
    end

    rst_n = 1'b0;
    accept_valid = 1'b0;
    accept_group = '0;
    cov_start = 1'b0;
    cov_context = '0;
    cov_new = '0;
    cov_old = '0;

    for (int k = 0; k < cycle_count[0]; k++) begin
      expected_t want;
      @(posedge clk);
      #1;

      want = expected[k];
      compare("solve_start", k, solve_start, want.solve_start);
      if (want.solve_start) begin
        results++;
        compare("solve_context", k, solve_context, want.solve_context);
        compare("solve_fb", k, solve_fb, want.solve_fb);
        compare("solve_r5", k, solve_r5, want.solve_r5);
      end

      rst_n = stimulus[k].rst_n;
      accept_valid = stimulus[k].accept_valid;
      accept_group = stimulus[k].accept_group;
      cov_start = stimulus[k].cov_start;
      cov_context = stimulus[k].cov_context;
      cov_new = stimulus[k].cov_new;
      cov_old = stimulus[k].cov_old;
    end

    $display("covariance: %0d results, %0d passed, %0d failed", results, checks - failures, failures);
    if (failures != 0 || results == 0) begin
      $error("covariance bench failed");
    end
    $finish;
  end

endmodule
