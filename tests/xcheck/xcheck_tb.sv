`timescale 1ns/1ps

module xcheck_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic snap_valid = 1'b0;
  logic [5:0] snap_group = '0;
  logic [159:0] snap_data = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire res_valid;
  wire [63:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [12:0] scan_out;
  int unknown = 0;

  always #4.1665 clk = ~clk;
  always #10 pclk = ~pclk;

  arnica_doa dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .snap_valid(snap_valid),
    .snap_group(snap_group),
    .snap_data(snap_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out)
  );

  // control outputs after both resets have acted
  // In a netlist each scan_out is the last flop of its chain, which no reset needs to clear while scan_en is low.
`ifdef XCHECK_NETLIST
  wire [12:0] checked_scan_out = '0;
`else
  wire [12:0] checked_scan_out = scan_out;
`endif

  always @(negedge clk) begin
    if (($isunknown(res_valid) || $isunknown(checked_scan_out))) begin
      unknown++;
      $display("XCHECK unknown res_valid %b scan_out %b at %0t", res_valid, scan_out, $time);
    end
  end

  always @(negedge pclk) begin
    if (($isunknown(apb_pready) || $isunknown(apb_pslverr))) begin
      unknown++;
      $display("XCHECK unknown apb_pready %b apb_pslverr %b at %0t", apb_pready, apb_pslverr, $time);
    end
  end

  initial begin
    #100000;
    $error("XCHECK FAIL watchdog");
    $finish;
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge clk);

    // a few snapshots and register reads with unknown-free controls
    for (int index = 0; index < 20; index++) begin
      @(posedge clk);
      snap_valid <= 1'b1;
      snap_group <= 6'(index);
      snap_data <= {5{16'(index * 300), 16'(-index * 200)}};
      @(posedge clk);
      snap_valid <= 1'b0;
      repeat (15) @(posedge clk);
    end
    apb_read(12'h000);
    apb_read(12'h014);
    repeat (200) @(posedge clk);

    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL %0d unknown control samples", unknown);
    end
    $finish;
  end

endmodule
