module tb_sram_track;

  import doa_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        request = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [47:0] write_data = '0;
  logic [47:0] read_data;
  logic        gate_enable = 1'b0;
  logic        test_enable = 1'b0;
  logic        gated_clock;
  int          gated_edges = 0;
  int          errors = 0;

  always #4 clk = ~clk;

  doa_sram_track dut (.*);

  doa_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  always @(posedge gated_clock) gated_edges++;

  task automatic access(input logic is_write, input logic [7:0] word, input logic [47:0] data);
    request <= 1'b1;
    write <= is_write;
    address <= word;
    write_data <= data;
    @(posedge clk);
    request <= 1'b0;
    write <= 1'b0;
  endtask

  function automatic logic [47:0] pattern(input int word);
    return {word[7:0], ~word[7:0], 32'h5A00_0000 ^ (word * 32'h01010101)};
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // fill, then read back with the documented latency
    for (int word = 0; word < 256; word++) access(1'b1, word[7:0], pattern(word));
    for (int word = 0; word < 256; word++) begin
      access(1'b0, word[7:0], '0);
      repeat (2) @(posedge clk);
      #1;
      if (read_data !== pattern(word)) begin
        $error("word %0d read %h, expected %h", word, read_data, pattern(word));
        errors++;
      end
    end

    // a read in the cycle before edge t is in the output register after t+2
    access(1'b0, 8'd7, '0);
    @(posedge clk);
    #1;
    if (read_data === pattern(7)) begin
      $error("read data arrived a cycle early");
      errors++;
    end
    @(posedge clk);
    #1;
    if (read_data !== pattern(7)) begin
      $error("read data late");
      errors++;
    end

    // scan_en blocks the macro
    scan_en <= 1'b1;
    access(1'b1, 8'd9, 48'hDEAD);
    @(posedge clk);
    scan_en <= 1'b0;
    access(1'b0, 8'd9, '0);
    repeat (2) @(posedge clk);
    #1;
    if (read_data !== pattern(9)) begin
      $error("write went through while scan_en was high");
      errors++;
    end

    // clock gate passes edges only while enabled or in test
    gated_edges = 0;
    repeat (4) @(posedge clk);
    gate_enable <= 1'b1;
    repeat (4) @(posedge clk);
    gate_enable <= 1'b0;
    test_enable <= 1'b1;
    repeat (4) @(posedge clk);
    test_enable <= 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (gated_edges != 8) begin
      $error("clock gate passed %0d edges, expected 8", gated_edges);
      errors++;
    end

    if (errors == 0) $display("PASS tb_sram_track");
    $finish;
  end

endmodule
