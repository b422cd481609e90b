`timescale 1ns/1ps

module tb_cordic;

  localparam int LATENCY = 8;
  localparam int DEPTH = 1 << 18;

  logic clk = 1'b0;

  always #4.1665 clk = ~clk;

  // vectoring words are {x, y, phase}, rotation words {phase, x, y}
  logic [51:0] vec_words [DEPTH];
  logic [51:0] rot_words [DEPTH];
  int vec_count;
  int rot_count;

  logic signed [17:0] vec_x;
  logic signed [17:0] vec_y;
  logic signed [15:0] vec_phase;
  logic signed [15:0] rot_phase;
  logic signed [17:0] rot_x;
  logic signed [17:0] rot_y;

  doa_cordic_vec u_vec (
    .clk(clk),
    .x(vec_x),
    .y(vec_y),
    .phase(vec_phase)
  );

  doa_cordic_rot u_rot (
    .clk(clk),
    .phase(rot_phase),
    .x(rot_x),
    .y(rot_y)
  );

  int passed = 0;
  int failed = 0;

  task automatic compare(string name, int index, logic [51:0] expected, logic [51:0] actual);
    if (expected === actual) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("%s vector %0d: expected %h, got %h", name, index, expected, actual);
      end
    end
  endtask

  initial begin
    string path;
    int cycles;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= directory given");
    end
    vec_count = 0;
    rot_count = 0;
    $readmemh({path, "/cordic_vec.hex"}, vec_words);
    $readmemh({path, "/cordic_rot.hex"}, rot_words);
    while (vec_count < DEPTH && !$isunknown(vec_words[vec_count])) begin
      vec_count++;
    end
    while (rot_count < DEPTH && !$isunknown(rot_words[rot_count])) begin
      rot_count++;
    end
    if (vec_count == 0 || rot_count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    // one vector a cycle, result checked LATENCY cycles later
    cycles = (vec_count > rot_count ? vec_count : rot_count) + LATENCY;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY && cycle - LATENCY < vec_count) begin
        compare("vec", cycle - LATENCY, vec_words[cycle - LATENCY], {vec_words[cycle - LATENCY][51:16], vec_phase});
      end
      if (cycle >= LATENCY && cycle - LATENCY < rot_count) begin
        compare("rot", cycle - LATENCY, rot_words[cycle - LATENCY], {rot_words[cycle - LATENCY][51:36], rot_x, rot_y});
      end
      vec_x = cycle < vec_count ? vec_words[cycle][51:34] : '0;
      vec_y = cycle < vec_count ? vec_words[cycle][33:16] : '0;
      rot_phase = cycle < rot_count ? rot_words[cycle][51:36] : '0;
    end

    $display("cordic: %0d vectoring and %0d rotation vectors", vec_count, rot_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "cordic mismatches");
    end
    $finish;
  end

endmodule
