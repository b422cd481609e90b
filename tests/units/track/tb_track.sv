module tb_track #(
  parameter int SLOT_CYCLES = 16
);

  import doa_pkg::*;

  localparam int MAX_CYCLES = 100000;

  typedef struct packed {
    logic        rst_n;
    logic        accept_valid;
    logic [5:0]  accept_group;
    logic        accept_first;
    logic        accept_repeat;
    logic        seed_request;
    context_t    seed_context;
    logic        update_request;
    context_t    update_context;
    logic        psi_valid;
    logic [2:0] [15:0] psi;
    logic [1:0]  psi_order;
    logic [7:0]  alpha;
    logic [7:0]  beta;
  } stimulus_t;

  typedef struct packed {
    logic [63:0] busy;
    logic        seed_valid;
    cq_t [2:0]   seeds;
    logic [1:0]  op;
    logic [7:0]  address;
    logic [32:0] data;
  } expected_t;

  logic [127:0] stimulus_lines [MAX_CYCLES];
  logic [255:0] expected_lines [MAX_CYCLES];
  stimulus_t    drive;
  expected_t    expect_now;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic accept_valid = 1'b0;
  logic [5:0] accept_group = '0;
  logic accept_first = 1'b0;
  logic accept_repeat = 1'b0;
  logic [63:0] track_busy;
  logic seed_request = 1'b0;
  context_t seed_context = '0;
  logic seed_valid;
  cq_t [2:0] seeds;
  logic update_request = 1'b0;
  context_t update_context = '0;
  logic psi_valid = 1'b0;
  logic signed [2:0] [15:0] psi = '0;
  logic [1:0] psi_order = '0;
  logic [7:0] alpha = '0;
  logic [7:0] beta = '0;

  int cycles;
  int edge_count = -1;
  int errors = 0;
  int writes = 0;
  int seeds_seen = 0;
  int file;

  always #4 clk = ~clk;

  doa_track #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) dut (.*);

  task automatic report(input string what);
    errors++;
    if (errors <= 20) $display("cycle %0d: %s", edge_count, what);
  endtask

  initial begin
    file = $fopen("cycles.txt", "r");
    if (file == 0) $fatal(1, "no vectors in this folder");
    void'($fscanf(file, "%d", cycles));
    $fclose(file);
    $readmemh("stimulus.hex", stimulus_lines);
    $readmemh("expected.hex", expected_lines);
    $readmemh("memory.hex", dut.u_track.u_macro.i_SRAM_1P_behavioral_bm_bist.memory);
  end

  // drive each cycle just after its edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    #1;
    if (edge_count >= 0 && edge_count <= cycles) begin
      drive = stimulus_lines[edge_count];
      rst_n <= drive.rst_n;
      accept_valid <= drive.accept_valid;
      accept_group <= drive.accept_group;
      accept_first <= drive.accept_first;
      accept_repeat <= drive.accept_repeat;
      seed_request <= drive.seed_request;
      seed_context <= drive.seed_context;
      update_request <= drive.update_request;
      update_context <= drive.update_context;
      psi_valid <= drive.psi_valid;
      psi <= drive.psi;
      psi_order <= drive.psi_order;
      alpha <= drive.alpha;
      beta <= drive.beta;
    end
  end

  // compare in the middle of each cycle
  always @(negedge clk) begin
    if (edge_count >= 0 && edge_count <= cycles) begin
      expect_now = expected_lines[edge_count];
      if (track_busy !== expect_now.busy) begin
        report($sformatf("track_busy %h, expected %h", track_busy, expect_now.busy));
      end
      if (seed_valid !== expect_now.seed_valid) begin
        report($sformatf("seed_valid %b, expected %b", seed_valid, expect_now.seed_valid));
      end else if (seed_valid) begin
        seeds_seen++;
        if (seeds !== expect_now.seeds) begin
          report($sformatf("seeds %h, expected %h", seeds, expect_now.seeds));
        end
      end
      if (dut.u_track.u_macro.A_MEN !== (expect_now.op != 2'd0)) begin
        report($sformatf("memory enable %b, expected operation %0d", dut.u_track.u_macro.A_MEN, expect_now.op));
      end else if (expect_now.op != 2'd0) begin
        if (dut.u_track.u_macro.A_WEN !== (expect_now.op == 2'd2)) begin
          report($sformatf("write enable %b, expected operation %0d", dut.u_track.u_macro.A_WEN, expect_now.op));
        end
        if (dut.u_track.u_macro.A_ADDR !== expect_now.address) begin
          report($sformatf("address %h, expected %h", dut.u_track.u_macro.A_ADDR, expect_now.address));
        end
        if (expect_now.op == 2'd2) begin
          writes++;
          if (dut.u_track.u_macro.A_DIN !== {15'd0, expect_now.data}) begin
            report($sformatf("write data %h, expected %h", dut.u_track.u_macro.A_DIN, expect_now.data));
          end
        end
      end
    end
    if (edge_count == cycles) begin
      if (seeds_seen == 0 || writes == 0) report("no seeds or writes were checked");
      if (errors == 0) $display("PASS tb_track: %0d cycles, %0d seeds, %0d writes", cycles, seeds_seen, writes);
      else $error("FAIL tb_track: %0d mismatches", errors);
      $finish;
    end
  end

endmodule
