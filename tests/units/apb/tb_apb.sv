module tb_apb;

  import doa_pkg::*;

  localparam int SLOT_CYCLES = 16;
  localparam real PCLK_HALF = 10.0;
  localparam real CLK_HALF = 4.1667;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] ORDER = 12'h008;
  localparam logic [11:0] GAIN = 12'h00C;
  localparam logic [11:0] TABLE_END = 12'h010;
  localparam logic [11:0] ACCEPTED = 12'h014;
  localparam logic [11:0] OVERRUN = 12'h018;
  localparam logic [11:0] REPEAT = 12'h01C;
  localparam logic [11:0] TABLE = 12'h800;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        count_accept = 1'b0;
  logic        count_overrun = 1'b0;
  logic        count_repeat = 1'b0;
  logic [7:0]  order_fraction;
  logic [7:0]  alpha;
  logic [7:0]  beta;
  logic [15:0] table_end;
  logic        tbl_request;
  logic        tbl_write;
  logic [8:0]  tbl_address;
  logic [15:0] tbl_write_data;
  logic        tbl_done;
  logic [15:0] tbl_read_data;

  int errors = 0;
  int checks = 0;

  always #(PCLK_HALF) pclk = ~pclk;
  initial begin
    #3.1;
    forever #(CLK_HALF) clk = ~clk;
  end

  // resets wired as at the top
  logic clk_rst_n;
  logic pclk_rst_n;
  logic pclk_presetn;

  doa_reset_sync u_reset_clk (.clk(clk), .reset_n(rst_n), .scan_mode(scan_mode), .sync_reset_n(clk_rst_n));
  doa_reset_sync u_reset_pclk (.clk(pclk), .reset_n(rst_n), .scan_mode(scan_mode), .sync_reset_n(pclk_rst_n));
  doa_reset_sync u_preset_pclk (.clk(pclk), .reset_n(presetn), .scan_mode(scan_mode), .sync_reset_n(pclk_presetn));

  logic        bridge_request;
  logic [11:0] bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic        bridge_error;

  doa_apb u_apb (
    .pclk(pclk),
    .presetn_sync_n(pclk_presetn),
    .clock_domain_reset(~pclk_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bridge_request(bridge_request),
    .bridge_address(bridge_address),
    .bridge_write(bridge_write),
    .bridge_write_data(bridge_write_data),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data(bridge_read_data),
    .bridge_error(bridge_error)
  );

  doa_regs #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_regs (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .bridge_request(bridge_request),
    .bridge_address(bridge_address),
    .bridge_write(bridge_write),
    .bridge_write_data(bridge_write_data),
    .bridge_acknowledge(bridge_acknowledge),
    .bridge_read_data(bridge_read_data),
    .bridge_error(bridge_error),
    .count_accept(count_accept),
    .count_overrun(count_overrun),
    .count_repeat(count_repeat),
    .order_fraction(order_fraction),
    .alpha(alpha),
    .beta(beta),
    .table_end(table_end),
    .tbl_request(tbl_request),
    .tbl_write(tbl_write),
    .tbl_address(tbl_address),
    .tbl_write_data(tbl_write_data),
    .tbl_done(tbl_done),
    .tbl_read_data(tbl_read_data)
  );

  // table port as the angle unit serves it: a rising request waits up to a slot, done three cycles after the access
  logic [15:0] table_memory [512];
  logic        table_seen = 1'b0;
  logic        table_pending = 1'b0;
  int          table_wait = 0;
  logic [2:0]  table_access = '0;
  logic [8:0]  table_address;
  logic        table_write;
  logic [15:0] table_data;
  int          table_accesses = 0;

  always @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      table_seen <= 1'b0;
      table_pending <= 1'b0;
      table_access <= '0;
      tbl_done <= 1'b0;
    end else begin
      table_seen <= tbl_request;
      table_access <= {table_access[1:0], 1'b0};
      tbl_done <= table_access[2];
      if (tbl_request && !table_seen) begin
        table_pending <= 1'b1;
        table_wait <= $urandom_range(0, SLOT_CYCLES);
        table_address <= tbl_address;
        table_write <= tbl_write;
        table_data <= tbl_write_data;
      end else if (table_pending && table_wait > 0) begin
        table_wait <= table_wait - 1;
      end else if (table_pending) begin
        table_pending <= 1'b0;
        table_access[0] <= 1'b1;
        table_accesses++;
        if (table_write) table_memory[table_address] <= table_data;
        else tbl_read_data <= table_memory[table_address];
      end
    end
  end

  // expected register state
  logic [7:0]  model_order;
  logic [7:0]  model_alpha;
  logic [7:0]  model_beta;
  logic [15:0] model_table_end;
  logic [15:0] model_table [512];

  function automatic void model_reset();
    model_order = ORDER_DEFAULT;
    model_alpha = ALPHA_DEFAULT;
    model_beta = BETA_DEFAULT;
    model_table_end = TABLE_END_DEFAULT;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address, output logic error);
    error = 1'b0;
    if (address[11]) return {16'd0, model_table[address[10:2]]};
    case (address & 12'hFFC)
      ID: return 32'h41444F41;
      CONFIG: return SLOT_CYCLES;
      ORDER: return {24'd0, model_order};
      GAIN: return {16'd0, model_beta, model_alpha};
      TABLE_END: return {16'd0, model_table_end};
      ACCEPTED, OVERRUN, REPEAT: return 32'd0;
      default: begin
        error = 1'b1;
        return 32'd0;
      end
    endcase
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    if (address[11]) begin
      model_table[address[10:2]] = data[15:0];
      return;
    end
    case (address & 12'hFFC)
      ORDER: model_order = data[7:0];
      GAIN: {model_beta, model_alpha} = data[15:0];
      TABLE_END: model_table_end = data[15:0];
      default: ;
    endcase
  endfunction

  function automatic void fail(input string what);
    errors++;
    $display("%0t: %s", $realtime, what);
  endfunction

  function automatic void check(input logic condition, input string what);
    checks++;
    if (!condition) fail(what);
  endfunction

  // one APB3 transfer; cycles counts the pclk cycles from the setup cycle to the one with pready
  // pclk cycles after the setup cycle, for register reads, register writes and table accesses
  int cycles_min [3] = '{1000, 1000, 1000};
  int cycles_max [3] = '{0, 0, 0};
  logic measure = 1'b0;

  function automatic void measured(input int kind, input int cycles);
    if (!measure) return;
    cycles_min[kind] = cycles < cycles_min[kind] ? cycles : cycles_min[kind];
    cycles_max[kind] = cycles > cycles_max[kind] ? cycles : cycles_max[kind];
  endfunction

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int cycles,
                          input int limit = 200);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    cycles = 0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      cycles++;
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (cycles >= limit) begin
        fail($sformatf("transfer to %h never ended", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] ignored;
    logic error;
    int cycles;
    transfer(1'b1, address, data, ignored, error, cycles);
    check(error === expect_error, $sformatf("write %h: pslverr %b, expected %b", address, error, expect_error));
    if (!expect_error) model_write(address, data);
    if (!expect_error) measured(address[11] ? 2 : 1, cycles);
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected = 'x);
    logic [31:0] value;
    logic error;
    logic expect_error;
    logic [31:0] model_value;
    int cycles;
    model_value = model_read(address, expect_error);
    if ($isunknown(expected)) expected = model_value;
    transfer(1'b0, address, 32'd0, value, error, cycles);
    check(error === expect_error, $sformatf("read %h: pslverr %b, expected %b", address, error, expect_error));
    check(value === expected, $sformatf("read %h: %h, expected %h", address, value, expected));
    if (!expect_error) measured(address[11] ? 2 : 0, cycles);
  endtask

  // one pulse on a counter input in the cycle after the next clk edge
  task automatic pulse_counter(input int which);
    @(posedge clk);
    #0.5;
    case (which)
      0: count_accept = 1'b1;
      1: count_overrun = 1'b1;
      default: count_repeat = 1'b1;
    endcase
    @(posedge clk);
    #0.5;
    count_accept = 1'b0;
    count_overrun = 1'b0;
    count_repeat = 1'b0;
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #2;
    rst_n = 1'b1;
    presetn = 1'b1;
    model_reset();
  endtask

  logic [31:0] value;
  logic        error;
  int          cycles;
  logic [11:0] address;
  logic [31:0] data;

  initial begin
    for (int i = 0; i < 512; i++) begin
      table_memory[i] = 16'(i * 97 + 3);
      model_table[i] = table_memory[i];
    end
    model_reset();

    // pready stays low while presetn is low, and a transfer offered then waits
    #50;
    rst_n = 1'b1;
    fork
      begin
        read_register(ID);
      end
      begin
        repeat (10) begin
          @(negedge pclk);
          check(apb_pready === 1'b0, "pready high while presetn was low");
        end
        presetn = 1'b1;
      end
    join

    // identity, defaults, masks and read-only registers
    read_register(ID);
    read_register(CONFIG);
    read_register(ORDER);
    read_register(GAIN);
    read_register(TABLE_END);
    read_register(ACCEPTED);
    write_register(ORDER, 32'hFFFF_FF21);
    read_register(ORDER);
    check(order_fraction === 8'h21, "order_fraction output");
    write_register(GAIN, 32'h1234_5678);
    read_register(GAIN);
    check(alpha === 8'h78 && beta === 8'h56, "gain outputs");
    write_register(TABLE_END, 32'hABCD_7F00);
    read_register(TABLE_END);
    check(table_end === 16'h7F00, "table_end output");
    write_register(ID, 32'h0);
    write_register(CONFIG, 32'h1F);
    read_register(ID);
    read_register(CONFIG);
    read_register(ORDER | 12'h3);

    // unmapped addresses end with an error and change nothing
    for (int a = 12'h020; a < 12'h800; a += 12'h0FC) begin
      write_register(12'(a), 32'hFFFF_FFFF, 1'b1);
      read_register(12'(a));
    end
    read_register(ORDER);
    read_register(GAIN);

    // counters count pulses and a write clears them
    repeat (5) pulse_counter(0);
    repeat (3) pulse_counter(1);
    repeat (7) pulse_counter(2);
    read_register(ACCEPTED, 32'd5);
    read_register(OVERRUN, 32'd3);
    read_register(REPEAT, 32'd7);
    write_register(OVERRUN, 32'd0);
    read_register(OVERRUN, 32'd0);
    read_register(ACCEPTED, 32'd5);

    // a clear in the same cycle as an increment leaves 1
    fork
      write_register(ACCEPTED, 32'hDEAD);
      begin
        @(posedge u_regs.clear_accepted);
        #0.5;
        count_accept = 1'b1;
        @(posedge clk);
        #0.5;
        count_accept = 1'b0;
      end
    join
    read_register(ACCEPTED, 32'd1);

    // table entries through the angle unit's port
    for (int i = 0; i < 40; i++) begin
      address = TABLE + 12'($urandom_range(0, 511) * 4);
      if ($urandom_range(0, 1)) write_register(address, $urandom);
      else read_register(address);
    end
    write_register(TABLE, 32'h1111);
    write_register(12'hFFC, 32'h2222);
    read_register(TABLE);
    read_register(12'hFFC);

    // random traffic, register timing measured over all clock phases
    measure = 1'b1;
    for (int i = 0; i < 1000; i++) begin
      case ($urandom_range(0, 5))
        0: address = TABLE + 12'($urandom_range(0, 511) * 4);
        1: address = 12'($urandom_range(8, 511) * 4);
        default: address = 12'($urandom_range(0, 7) * 4);
      endcase
      if ((address & 12'hFFC) >= ACCEPTED && address < 12'h020) address = ORDER;
      if ($urandom_range(0, 1)) begin
        logic dummy;
        void'(model_read(address, dummy));
        write_register(address, $urandom, dummy);
      end else begin
        read_register(address);
      end
      repeat ($urandom_range(0, 3)) @(posedge pclk);
    end
    measure = 1'b0;

    // rst_n during a transfer ends it with an error and resets the registers, the table is kept
    write_register(ORDER, 32'h44);
    fork
      transfer(1'b1, GAIN, 32'h0000_0101, value, error, cycles);
      begin
        @(posedge bridge_request);
        repeat (2) @(posedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    check(error === 1'b1, "write met by rst_n ended without pslverr");
    model_reset();
    read_register(ORDER);
    read_register(GAIN);
    read_register(TABLE);

    // a table write met by rst_n leaves that entry old or new and no other
    fork
      transfer(1'b1, TABLE + 12'd8, 32'h5555, value, error, cycles);
      begin
        @(posedge tbl_done);
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    check(error === 1'b1, "table write met by rst_n ended without pslverr");
    model_table[2] = table_memory[2];
    check(table_memory[2] === 16'h5555, "table entry was not written before its acknowledge");
    read_register(TABLE + 12'd8);
    read_register(TABLE + 12'd4);

    // a transfer while the clk domain is in reset reads 0 with an error and changes nothing
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    transfer(1'b0, ID, 32'd0, value, error, cycles);
    check(error === 1'b1 && value === 32'd0, "read in clk reset");
    transfer(1'b1, ORDER, 32'h99, value, error, cycles);
    check(error === 1'b1, "write in clk reset");
    rst_n = 1'b1;

    // a transfer whose setup cycle follows the fourth pclk edge after rst_n rises is served
    repeat (3) @(posedge pclk);
    read_register(ORDER);
    write_register(ORDER, 32'h55);
    read_register(ORDER);

    // presetn alone abandons the transfer, keeps the configuration and lets processing go on
    write_register(GAIN, 32'h0000_3344);
    fork
      begin
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = GAIN;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        @(posedge bridge_request);
        @(posedge pclk);
        #1;
        presetn = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        repeat (3) begin
          @(negedge pclk);
          check(apb_pready === 1'b0, "pready high in presetn");
        end
        repeat (2) pulse_counter(1);
        presetn = 1'b1;
      end
    join
    read_register(GAIN);
    read_register(OVERRUN, 32'd2);
    write_register(OVERRUN, 32'd0);

    // a one-cycle presetn pulse between two transfers
    for (int i = 0; i < 20; i++) begin
      data = $urandom;
      write_register(TABLE_END, data);
      repeat (i % 3) @(posedge clk);
      #1;
      presetn = 1'b0;
      @(posedge pclk);
      #1;
      presetn = 1'b1;
      data = $urandom;
      write_register(ORDER, data);
      read_register(TABLE_END);
      read_register(ORDER);
    end

    // rst_n in mid-transfer at random points
    for (int i = 0; i < 30; i++) begin
      fork
        transfer(1'b0, ORDER, 32'd0, value, error, cycles);
        begin
          #($urandom_range(1, 120));
          rst_n = 1'b0;
          #($urandom_range(5, 60));
          rst_n = 1'b1;
        end
      join
      model_reset();
      repeat (6) @(posedge pclk);
      read_register(ORDER);
    end

    for (int kind = 0; kind < 2; kind++) begin
      if (cycles_min[kind] < 4 || cycles_max[kind] > 8) begin
        fail($sformatf("register transfers took %0d to %0d cycles", cycles_min[kind], cycles_max[kind]));
      end
    end
    $display("pclk cycles after setup: register read %0d to %0d, register write %0d to %0d, table %0d to %0d",
             cycles_min[0], cycles_max[0], cycles_min[1], cycles_max[1], cycles_min[2], cycles_max[2]);
    $display("%0d table accesses", table_accesses);
    if (errors == 0) $display("PASS tb_apb: %0d checks", checks);
    else $error("FAIL tb_apb: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
