`timescale 1ns/1ps

module tb_solve;

  import doa_pkg::*;

  parameter int SLOT_CYCLES = 16;

  localparam int LATENCY = EDGE_ROOT - EDGE_SOLVE;
  localparam int DEPTH = 1 << 15;

  logic clk = 1'b0;

  always #4.1665 clk = ~clk;

  // input words are {gap after, fraction, context, r5, fb}, expected words {order, clamp, quality, coef}
  logic [300:0] in_words [DEPTH];
  logic [118:0] out_words [DEPTH];
  int count;

  logic rst_n = 1'b1;
  logic solve_start = 1'b0;
  context_t solve_context;
  fb_t solve_fb;
  r5_t solve_r5;
  logic [7:0] order_fraction;
  logic root_start;
  context_t root_context;
  logic [1:0] root_order;
  cq_t [2:0] root_coef;
  logic root_clamp;
  logic [7:0] root_quality;
  r5_t root_r5;

  doa_solve #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .solve_start(solve_start),
    .solve_context(solve_context),
    .solve_fb(solve_fb),
    .solve_r5(solve_r5),
    .order_fraction(order_fraction),
    .root_start(root_start),
    .root_context(root_context),
    .root_order(root_order),
    .root_coef(root_coef),
    .root_clamp(root_clamp),
    .root_quality(root_quality),
    .root_r5(root_r5)
  );

  int cycle = 0;
  int next_cycle = 8;
  int next_index = 0;
  int due [$];
  int pending [$];
  int passed = 0;
  int failed = 0;
  int reported = 0;

  task automatic report(input int index, input string what);
    failed++;
    if (reported < 10) begin
      $display("vector %0d at cycle %0d: %s", index, cycle, what);
      reported++;
    end
  endtask

  task automatic check(input int index);
    logic [118:0] want;
    logic [300:0] given;
    want = out_words[index];
    given = in_words[index];
    if (root_order !== want[118:117]) begin
      report(index, $sformatf("order %0d, expected %0d", root_order, want[118:117]));
    end else if (root_clamp !== want[116]) begin
      report(index, $sformatf("clamp %0d, expected %0d", root_clamp, want[116]));
    end else if (root_quality !== want[115:108]) begin
      report(index, $sformatf("quality %0d, expected %0d", root_quality, want[115:108]));
    end else if (root_coef !== want[107:0]) begin
      report(index, $sformatf("coefficients %h, expected %h", root_coef, want[107:0]));
    end else if (root_context !== given[284:276] || root_r5 !== given[275:180]) begin
      report(index, "context or row-5 sums changed");
    end else begin
      passed++;
    end
  endtask

  always @(posedge clk) begin
    // results
    if (due.size() > 0 && due[0] == cycle) begin
      if (root_start !== 1'b1) begin
        report(pending[0], "no result");
      end else begin
        check(pending[0]);
      end
      void'(due.pop_front());
      void'(pending.pop_front());
    end else if (root_start !== 1'b0) begin
      report(-1, "result without a snapshot");
    end

    // snapshots at the minimum spacing plus the vector's gap, other cycles carry noise
    solve_start <= 1'b0;
    solve_context <= context_t'($urandom);
    solve_fb <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    solve_r5 <= {$urandom, $urandom, $urandom};
    order_fraction <= 8'($urandom);
    if (rst_n && next_index < count && cycle >= next_cycle) begin
      solve_start <= 1'b1;
      solve_fb <= in_words[next_index][179:0];
      solve_r5 <= in_words[next_index][275:180];
      solve_context <= in_words[next_index][284:276];
      order_fraction <= in_words[next_index][292:285];
      due.push_back(cycle + LATENCY + 1);
      pending.push_back(next_index);
      next_cycle = cycle + SLOT_CYCLES + int'(in_words[next_index][300:293]);
      next_index++;
    end
    cycle++;
  end

  initial begin
    string folder;
    int file;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder");
    end
    file = $fopen({folder, "/solve_count.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1 || count < 1 || count > DEPTH) begin
      $fatal(1, "no vector count in %s", folder);
    end
    $fclose(file);
    $readmemh({folder, "/solve_in.hex"}, in_words, 0, count - 1);
    $readmemh({folder, "/solve_out.hex"}, out_words, 0, count - 1);

    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (next_index == count && due.size() == 0);
    repeat (4) @(posedge clk);

    $display("solve at SLOT_CYCLES %0d: %0d passed, %0d failed", SLOT_CYCLES, passed, failed);
    if (failed != 0 || passed != count) begin
      $error("solve unit differs from the model");
    end
    $finish;
  end

  initial begin
    #(50.0 * SLOT_CYCLES * DEPTH);
    $fatal(1, "timeout");
  end

endmodule
