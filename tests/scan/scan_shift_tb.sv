`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int MAX_LENGTH = 1024;
  localparam int SHIFTS = MAX_LENGTH + 256;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire res_valid;
  wire [63:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // both clock pins at 25 MHz in shift
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  arnica_doa dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .snap_valid(1'b0),
    .snap_group(6'd0),
    .snap_data(160'd0),
    .res_valid(res_valid),
    .res_data(res_data),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [15:0] expected_length [CHAINS];
  logic sent [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    string lengths;
    int failures;

    if (!$value$plusargs("lengths=%s", lengths)) begin
      $error("SCAN FAIL no +lengths=FILE given");
      $finish;
    end
    $readmemh(lengths, expected_length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end

    // shift a pseudo-random pattern through every chain at once
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // the output repeats the input exactly one chain length later
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int found;
      length = expected_length[chain];
      found = -1;
      for (int delay = 1; delay < MAX_LENGTH && found < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < SHIFTS; cycle++) begin
          if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
            match = 1'b0;
            break;
          end
        end
        if (match) begin
          found = delay;
        end
      end
      if (found == length) begin
        $display("SCAN chain %0d length %0d PASS", chain, found);
      end else begin
        $display("SCAN chain %0d length %0d, expected %0d FAIL", chain, found, length);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
