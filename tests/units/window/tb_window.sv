module tb_window
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16,
  parameter string VECTORS = "."
);

  localparam int MAX_CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        scan_en = 1'b0;
  logic        snap_valid_q;
  logic [5:0]  snap_group_q;
  snapshot_t   snap_data_q;
  logic [63:0] track_busy;
  logic        accept_valid;
  logic [5:0]  accept_group;
  logic        accept_first;
  logic        accept_repeat;
  logic        count_accept;
  logic        count_overrun;
  logic        count_repeat;
  logic        cov_start;
  context_t    cov_context;
  snapshot_t   cov_new;
  snapshot_t   cov_old;

  doa_window #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .snap_valid_q(snap_valid_q),
    .snap_group_q(snap_group_q),
    .snap_data_q(snap_data_q),
    .track_busy(track_busy),
    .accept_valid(accept_valid),
    .accept_group(accept_group),
    .accept_first(accept_first),
    .accept_repeat(accept_repeat),
    .count_accept(count_accept),
    .count_overrun(count_overrun),
    .count_repeat(count_repeat),
    .cov_start(cov_start),
    .cov_context(cov_context),
    .cov_new(cov_new),
    .cov_old(cov_old)
  );

  always #4 clk = ~clk;

  typedef struct packed {
    logic        rst_n;
    logic        snap_valid_q;
    logic [5:0]  snap_group_q;
    snapshot_t   snap_data_q;
    logic [63:0] track_busy;
  } stimulus_t;

  typedef struct packed {
    logic [1:0] unused;
    logic       accept_valid;
    logic [5:0] accept_group;
    logic       accept_first;
    logic       accept_repeat;
    logic       count_accept;
    logic       count_overrun;
    logic       count_repeat;
    logic       cov_start;
    context_t   cov_context;
    snapshot_t  cov_new;
    snapshot_t  cov_old;
  } expected_t;

  stimulus_t stimulus [MAX_CYCLES];
  expected_t expected [MAX_CYCLES];
  logic [31:0]  cycle_count [1];

  int checks = 0;
  int failures = 0;

  task automatic compare(input string name, input int edge_index, input logic [159:0] actual, input logic [159:0] wanted);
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
    snap_valid_q = 1'b0;
    snap_group_q = '0;
    snap_data_q = '0;
    track_busy = '0;

    for (int k = 0; k < cycle_count[0]; k++) begin
      expected_t want;
      @(posedge clk);
      #1;

      // outputs of the registers loaded at edge k
      want = expected[k];
      compare("accept_valid", k, accept_valid, want.accept_valid);
      compare("count_accept", k, count_accept, want.count_accept);
      compare("count_overrun", k, count_overrun, want.count_overrun);
      compare("count_repeat", k, count_repeat, want.count_repeat);
      compare("cov_start", k, cov_start, want.cov_start);
      if (want.accept_valid) begin
        compare("accept_group", k, accept_group, want.accept_group);
        compare("accept_first", k, accept_first, want.accept_first);
        compare("accept_repeat", k, accept_repeat, want.accept_repeat);
      end
      if (want.cov_start) begin
        compare("cov_context", k, cov_context, want.cov_context);
        compare("cov_new", k, cov_new, want.cov_new);
        compare("cov_old", k, cov_old, want.cov_old);
      end

      // inputs for the next cycle
      rst_n = stimulus[k].rst_n;
      snap_valid_q = stimulus[k].snap_valid_q;
      snap_group_q = stimulus[k].snap_group_q;
      snap_data_q = stimulus[k].snap_data_q;
      track_busy = stimulus[k].track_busy;
    end

    $display("window: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("window bench failed");
    end
    $finish;
  end

endmodule
