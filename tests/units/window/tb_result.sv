module tb_result
  import doa_pkg::*;
#(
  parameter string VECTORS = "."
);

  localparam int MAX_CYCLES = 20000;

  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     scan_en = 1'b0;
  logic                     result_valid;
  context_t                 result_context;
  logic [1:0]               result_order;
  logic signed [2:0][15:0]  result_angles;
  logic                     result_clamp;
  logic [7:0]               result_quality;
  logic                     res_valid;
  logic [63:0]              res_data;

  doa_result dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_context(result_context),
    .result_order(result_order),
    .result_angles(result_angles),
    .result_clamp(result_clamp),
    .result_quality(result_quality),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  always #4 clk = ~clk;

  typedef struct packed {
    logic [1:0]              unused;
    logic                    rst_n;
    logic                    result_valid;
    context_t                result_context;
    logic [1:0]              result_order;
    logic [2:0][15:0]        result_angles;
    logic                    result_clamp;
    logic [7:0]              result_quality;
  } stimulus_t;

  typedef struct packed {
    logic [2:0]  unused;
    logic        res_valid;
    logic [63:0] res_data;
  } expected_t;

  stimulus_t   stimulus [MAX_CYCLES];
  expected_t   expected [MAX_CYCLES];
  logic [31:0] cycle_count [1];

  int checks = 0;
  int failures = 0;
  int results = 0;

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
    result_valid = 1'b0;
    result_context = '0;
    result_order = '0;
    result_angles = '0;
    result_clamp = 1'b0;
    result_quality = '0;

    for (int k = 0; k < cycle_count[0]; k++) begin
      @(posedge clk);
      #1;

      // output registers; 0 while in reset
      checks++;
      if (expected[k].res_valid) begin
        results++;
      end
      if (res_valid !== expected[k].res_valid || (res_valid && res_data !== expected[k].res_data)
          || (k > 0 && !stimulus[k - 1].rst_n && res_data !== 64'd0)) begin
        failures++;
        if (failures <= 10) begin
          $display("edge %0d: res_valid %b res_data %h, model gives %b %h", k, res_valid, res_data,
                   expected[k].res_valid, expected[k].res_data);
        end
      end

      rst_n = stimulus[k].rst_n;
      result_valid = stimulus[k].result_valid;
      result_context = stimulus[k].result_context;
      result_order = stimulus[k].result_order;
      result_angles = stimulus[k].result_angles;
      result_clamp = stimulus[k].result_clamp;
      result_quality = stimulus[k].result_quality;
    end

    $display("result: %0d results, %0d passed, %0d failed", results, checks - failures, failures);
    if (failures != 0 || results == 0) begin
      $error("result bench failed");
    end
    $finish;
  end

endmodule
