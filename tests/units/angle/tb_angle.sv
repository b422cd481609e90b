`timescale 1ns/1ps

module tb_angle
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
);

  localparam int DEPTH = 1 << 14;
  localparam int PSI_DELAY = 12;
  localparam int RESULT_DELAY = 24;
  localparam int DONE_LIMIT = 7;

  typedef struct packed {
    logic [7:0]  gap;
    logic [1:0]  order;
    context_t    context_value;
    logic        clamp;
    logic [7:0]  quality;
    logic [15:0] table_end;
    cq_t [2:0]   roots;
    r5_t         r5;
    logic [2:0] [15:0] psi;
    logic [2:0] [15:0] angles;
  } case_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  case_t       cases [DEPTH];
  logic [15:0] table_words [512];
  int          case_count;

  logic                     angle_start = 1'b0;
  context_t                 angle_context;
  logic [1:0]               angle_order;
  cq_t [2:0]                angle_roots;
  logic                     angle_clamp;
  logic [7:0]               angle_quality;
  r5_t                      angle_r5;
  logic [15:0]              table_end;
  logic                     psi_valid;
  logic signed [2:0] [15:0] psi;
  logic [1:0]               psi_order;
  logic                     result_valid;
  context_t                 result_context;
  logic [1:0]               result_order;
  logic signed [2:0] [15:0] result_angles;
  logic                     result_clamp;
  logic [7:0]               result_quality;
  logic                     tbl_request = 1'b0;
  logic                     tbl_write;
  logic [8:0]               tbl_address;
  logic [15:0]              tbl_write_data;
  logic                     tbl_done;
  logic [15:0]              tbl_read_data;

  doa_angle #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .angle_start(angle_start),
    .angle_context(angle_context),
    .angle_order(angle_order),
    .angle_roots(angle_roots),
    .angle_clamp(angle_clamp),
    .angle_quality(angle_quality),
    .angle_r5(angle_r5),
    .table_end(table_end),
    .psi_valid(psi_valid),
    .psi(psi),
    .psi_order(psi_order),
    .result_valid(result_valid),
    .result_context(result_context),
    .result_order(result_order),
    .result_angles(result_angles),
    .result_clamp(result_clamp),
    .result_quality(result_quality),
    .tbl_request(tbl_request),
    .tbl_write(tbl_write),
    .tbl_address(tbl_address),
    .tbl_write_data(tbl_write_data),
    .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data)
  );

  // cycle count, read at the falling edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int passed = 0;
  int failed = 0;

  task automatic check(string what, logic [63:0] expected, logic [63:0] actual);
    if (expected === actual) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("cycle %0d %s: expected %h, got %h", cycle, what, expected, actual);
      end
    end
  endtask

  // table port, one access at a time
  int done_worst = 0;
  int done_delayed = 0;
  int table_accesses = 0;

  task automatic table_access(logic write, logic [8:0] address, logic [15:0] data);
    int issued;
    @(negedge clk);
    tbl_request = 1'b1;
    tbl_write = write;
    tbl_address = address;
    tbl_write_data = data;
    issued = cycle;
    @(negedge clk);
    tbl_request = 1'b0;
    tbl_write = 1'bx;
    tbl_address = 'x;
    tbl_write_data = 'x;
    while (!tbl_done && cycle - issued <= DONE_LIMIT) begin
      @(negedge clk);
    end
    check($sformatf("table done of %0d", address), 1'b1, tbl_done);
    if (cycle - issued > done_worst) begin
      done_worst = cycle - issued;
    end
    if (cycle - issued > 5) begin
      done_delayed++;
    end
    if (!write) begin
      check($sformatf("table entry %0d", address), table_words[address], tbl_read_data);
    end
    table_accesses++;
  endtask

  // expected outputs in order of start
  int psi_due [$];
  int result_due [$];
  int psi_case [$];
  int result_case [$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (psi_due.size() != 0 && psi_due[0] == cycle) begin
        case_t c;
        c = cases[psi_case[0]];
        check("psi_valid", 1'b1, psi_valid);
        check($sformatf("case %0d psi", psi_case[0]), c.psi, {psi});
        check($sformatf("case %0d psi_order", psi_case[0]), c.order, psi_order);
        void'(psi_due.pop_front());
        void'(psi_case.pop_front());
      end else begin
        check("psi_valid idle", 1'b0, psi_valid);
      end
      if (result_due.size() != 0 && result_due[0] == cycle) begin
        case_t c;
        c = cases[result_case[0]];
        check("result_valid", 1'b1, result_valid);
        check($sformatf("case %0d angles", result_case[0]), c.angles, {result_angles});
        check($sformatf("case %0d fields", result_case[0]),
              {c.context_value, c.order, c.clamp, c.quality},
              {result_context, result_order, result_clamp, result_quality});
        void'(result_due.pop_front());
        void'(result_case.pop_front());
      end else begin
        check("result_valid idle", 1'b0, result_valid);
      end
    end
  end

  task automatic drive_idle();
    angle_start = 1'b0;
    angle_context = 'x;
    angle_order = 'x;
    angle_roots = 'x;
    angle_clamp = 1'bx;
    angle_quality = 'x;
    angle_r5 = 'x;
    table_end = 'x;
  endtask

  bit streaming = 1'b0;

  initial begin
    string path;
    int seed;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= directory given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({path, "/angle.hex"}, cases);
    $readmemh({path, "/table.hex"}, table_words);
    case_count = 0;
    while (case_count < DEPTH && !$isunknown(cases[case_count])) begin
      case_count++;
    end
    if (case_count == 0 || $isunknown(table_words[511])) begin
      $fatal(1, "no cases or no table read from %s", path);
    end

    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // load and read back the table before any snapshot
    for (int index = 0; index < 512; index++) begin
      table_access(1'b1, 9'(index), table_words[index]);
    end
    for (int index = 0; index < 512; index += 37) begin
      table_access(1'b0, 9'(index), 16'd0);
    end

    // snapshots back to back, table accesses alongside
    streaming = 1'b1;
    for (int index = 0; index < case_count; index++) begin
      case_t c;
      c = cases[index];
      if (c.gap < SLOT_CYCLES) begin
        $fatal(1, "case %0d starts %0d cycles after the last", index, c.gap);
      end
      @(negedge clk);
      angle_start = 1'b1;
      angle_context = c.context_value;
      angle_order = c.order;
      angle_roots = c.roots;
      angle_clamp = c.clamp;
      angle_quality = c.quality;
      angle_r5 = c.r5;
      table_end = c.table_end;
      psi_due.push_back(cycle + PSI_DELAY);
      psi_case.push_back(index);
      result_due.push_back(cycle + RESULT_DELAY);
      result_case.push_back(index);
      @(negedge clk);
      drive_idle();
      repeat (c.gap - 2) @(negedge clk);
    end
    repeat (RESULT_DELAY + 4) @(negedge clk);
    streaming = 1'b0;

    if (psi_due.size() != 0 || result_due.size() != 0) begin
      failed++;
      $display("%0d psi and %0d results never came", psi_due.size(), result_due.size());
    end
    $display("angle: %0d cases at SLOT_CYCLES %0d, %0d table accesses, %0d delayed by lookups, done after %0d cycles at most",
             case_count, SLOT_CYCLES, table_accesses, done_delayed, done_worst);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "angle unit mismatches");
    end
    $finish;
  end

  // rewrites of the same value and reads while lookups run
  initial begin
    wait (streaming);
    while (streaming) begin
      int index;
      index = $urandom_range(511);
      table_access($urandom_range(1), 9'(index), table_words[index]);
      repeat ($urandom_range(6)) @(negedge clk);
    end
  end

endmodule
