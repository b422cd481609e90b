`timescale 1ns / 1ps

module bridge_reset_tb;

  import doa_pkg::*;

  localparam realtime CLK_HIGH = 4.167;
  localparam realtime CLK_LOW = 4.166;
  localparam realtime CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_PERIOD = 2.0 * PCLK_HALF;

  // dut_a takes the reset LEAD before the edge under test and dut_b LEAD after it
  localparam realtime LEAD = 0.030;
  localparam realtime SETTLE = 0.010;
  localparam realtime RELEASE_DELAY = 5.0;

  // trials
  localparam int PHASES = 4;
  localparam int PCLK_WINDOWS_AFTER = 3;
  localparam int CLK_WINDOWS_AFTER = 6;
  localparam int RST_N_LOW_CYCLES = 6;
  localparam int PRESETN_LOW_CYCLES = 3;
  localparam int IDLE_CYCLES = 110;
  localparam int PRINT_LIMIT = 3;

  // transfer lengths in pclk cycles after the setup cycle
  localparam int REGISTER_CYCLES_MIN = 4;
  localparam int REGISTER_CYCLES_MAX = 7;
  localparam int TABLE_CYCLES_MIN = 7;
  localparam int TABLE_CYCLES_MAX = 15;
  localparam int TIMEOUT_CYCLES = 40;

  // A transfer met by rst_n ends as if undisturbed when apb_pready rises by the second pclk edge after rst_n falls.
  // Otherwise apb_pready rises at the third edge and the master sees it at the fourth, unless the setup cycle
  // is too recent for that.
  localparam int READY_DUE_EDGES = 2;
  localparam int RESET_END_EDGES = 4;
  localparam int RESET_END_CYCLES = 2;
  localparam int RECOVERY_EDGES = 4;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] ORDER = 12'h008;
  localparam logic [11:0] GAIN = 12'h00C;
  localparam logic [11:0] TABLE_END = 12'h010;
  localparam logic [11:0] ACCEPTED = 12'h014;
  localparam logic [11:0] OVERRUN = 12'h018;
  localparam logic [11:0] TABLE = 12'h800;

  localparam int ENTRY_READ = 9'h0A7;
  localparam int ENTRY_WRITE = 9'h15C;
  localparam int ENTRY_OTHER = 9'h1F3;

  // preamble contents and written values
  localparam logic [31:0] ORDER_OLD = 32'h0000_0021;
  localparam logic [31:0] GAIN_OLD = 32'h0000_3344;
  localparam logic [31:0] TABLE_END_OLD = 32'h0000_6100;
  localparam logic [31:0] READ_ENTRY_VALUE = 32'h0000_3C5A;
  localparam logic [31:0] WRITE_ENTRY_OLD = 32'h0000_0F0F;
  localparam logic [31:0] OTHER_ENTRY_VALUE = 32'h0000_A5C3;
  localparam logic [31:0] READ_FILL = 32'h6B6B_0000;

  typedef enum int {
    ORDER_READ,
    ORDER_WRITE,
    GAIN_READ,
    GAIN_WRITE,
    TABLE_END_READ,
    TABLE_END_WRITE,
    COUNTER_READ,
    COUNTER_WRITE,
    TABLE_READ,
    TABLE_WRITE,
    KINDS
  } kind_t;

  typedef enum int {
    RESET_NONE,
    RESET_CLK,
    RESET_APB
  } reset_t;

  // transfer ends other than an edge number
  localparam int ABANDONED = -1;
  localparam int TIMED_OUT = -2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [1:0] rst_n = '0;
  logic [1:0] presetn = '0;
  logic snap_valid = 1'b0;
  logic [5:0] snap_group = '0;
  logic [159:0] snap_data = '0;
  logic [1:0][11:0] apb_paddr = '0;
  logic [1:0] apb_psel = '0;
  logic [1:0] apb_penable = '0;
  logic [1:0] apb_pwrite = '0;
  logic [1:0][31:0] apb_pwdata = '0;
  wire [1:0][31:0] apb_prdata;
  wire [1:0] apb_pready;
  wire [1:0] apb_pslverr;
  wire [1:0] res_valid;
  wire [1:0][63:0] res_data;
  wire [1:0][12:0] scan_out;

  // two copies with the same clocks and stimulus, each with its own resets and bus master
  arnica_doa dut_a (
    .clk(clk),
    .rst_n(rst_n[0]),
    .pclk(pclk),
    .presetn(presetn[0]),
    .snap_valid(snap_valid),
    .snap_group(snap_group),
    .snap_data(snap_data),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .apb_paddr(apb_paddr[0]),
    .apb_psel(apb_psel[0]),
    .apb_penable(apb_penable[0]),
    .apb_pwrite(apb_pwrite[0]),
    .apb_pwdata(apb_pwdata[0]),
    .apb_prdata(apb_prdata[0]),
    .apb_pready(apb_pready[0]),
    .apb_pslverr(apb_pslverr[0]),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out[0])
  );

  arnica_doa dut_b (
    .clk(clk),
    .rst_n(rst_n[1]),
    .pclk(pclk),
    .presetn(presetn[1]),
    .snap_valid(snap_valid),
    .snap_group(snap_group),
    .snap_data(snap_data),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .apb_paddr(apb_paddr[1]),
    .apb_psel(apb_psel[1]),
    .apb_penable(apb_penable[1]),
    .apb_pwrite(apb_pwrite[1]),
    .apb_pwdata(apb_pwdata[1]),
    .apb_prdata(apb_prdata[1]),
    .apb_pready(apb_pready[1]),
    .apb_pslverr(apb_pslverr[1]),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(13'd0),
    .scan_out(scan_out[1])
  );

  // clocks
  // Before each trial pclk is held low until phase_offset after a clk edge, so that every trial of one phase
  // meets the same sequence of edges. Both periods are whole picoseconds.
  realtime phase_offset = 0.0;
  bit phase_request = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever begin
      #(PCLK_HALF);
      if (phase_request) begin
        @(posedge clk);
        #(phase_offset);
        phase_request = 1'b0;
      end
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
    end
  end

  // The offsets keep every pclk edge at least 0.2 ns from a clk edge for 3 us after the alignment, longer than a
  // trial, so that a window never holds an edge of both clocks.
  function automatic realtime phase_ns(input int phase);
    return 0.2 + 0.35 * phase;
  endfunction

  realtime clk_rise = 0.0;
  realtime pclk_rise = 0.0;
  int pclk_edges = 0;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise = $realtime;
    pclk_edges++;
  end

  // results
  int trials = 0;
  int windows = 0;
  int comparisons = 0;
  int failures = 0;
  int readback_longest = 0;
  string trial_text;
  int failure_count [string];
  string failure_first [string];

  function automatic void fail(input string what, input string detail);
    failures++;
    if (!failure_count.exists(what)) begin
      failure_count[what] = 0;
      failure_first[what] = trial_text;
    end
    failure_count[what]++;
    if (failure_count[what] <= PRINT_LIMIT) begin
      $display("BENCH FAIL %s: %s, %s", what, trial_text, detail);
    end
  endfunction

  function automatic string copy_name(input int copy);
    return copy == 0 ? "dut_a" : "dut_b";
  endfunction

  function automatic void compare(input string name, input logic [31:0] value_a, input logic [31:0] value_b);
    comparisons++;
    if (value_a !== value_b) begin
      fail(name, $sformatf("dut_a %h, dut_b %h", value_a, value_b));
    end
  endfunction

  // The first stage of each synchronizer samples the other domain by design and is left out.

  // pclk half, after the edge
  function automatic void compare_pclk_half();
    // u_apb
    compare("u_apb.u_acknowledge.data_out", dut_a.u_apb.u_acknowledge.data_out, dut_b.u_apb.u_acknowledge.data_out);
    compare("u_apb.u_domain_reset.data_out", dut_a.u_apb.u_domain_reset.data_out, dut_b.u_apb.u_domain_reset.data_out);
    compare("u_apb.waiting", dut_a.u_apb.waiting, dut_b.u_apb.waiting);
    compare("u_apb.apb_pready", dut_a.u_apb.apb_pready, dut_b.u_apb.apb_pready);
    compare("u_apb.apb_pslverr", dut_a.u_apb.apb_pslverr, dut_b.u_apb.apb_pslverr);
    compare("u_apb.apb_prdata", dut_a.u_apb.apb_prdata, dut_b.u_apb.apb_prdata);
    compare("u_apb.bridge_request", dut_a.u_apb.bridge_request, dut_b.u_apb.bridge_request);
    compare("u_apb.request_release", dut_a.u_apb.request_release, dut_b.u_apb.request_release);
    compare("u_apb.bridge_address", dut_a.u_apb.bridge_address, dut_b.u_apb.bridge_address);
    compare("u_apb.bridge_write", dut_a.u_apb.bridge_write, dut_b.u_apb.bridge_write);
    compare("u_apb.bridge_write_data", dut_a.u_apb.bridge_write_data, dut_b.u_apb.bridge_write_data);

    // reset synchronizers
    compare("u_reset_pclk.release_n", dut_a.u_reset_pclk.release_n, dut_b.u_reset_pclk.release_n);
    compare("u_preset_pclk.release_n", dut_a.u_preset_pclk.release_n, dut_b.u_preset_pclk.release_n);
  endfunction

  // clk half, after the edge
  function automatic void compare_clk_half();
    // u_regs
    compare("u_regs.u_request.data_out", dut_a.u_regs.u_request.data_out, dut_b.u_regs.u_request.data_out);
    compare("u_regs.request_low_seen", dut_a.u_regs.request_low_seen, dut_b.u_regs.request_low_seen);
    compare("u_regs.bridge_acknowledge", dut_a.u_regs.bridge_acknowledge, dut_b.u_regs.bridge_acknowledge);
    compare("u_regs.tbl_request", dut_a.u_regs.tbl_request, dut_b.u_regs.tbl_request);
    compare("u_regs.table_abandoned", dut_a.u_regs.table_abandoned, dut_b.u_regs.table_abandoned);
    compare("u_regs.bridge_read_data", dut_a.u_regs.bridge_read_data, dut_b.u_regs.bridge_read_data);
    compare("u_regs.bridge_error", dut_a.u_regs.bridge_error, dut_b.u_regs.bridge_error);
    compare("u_regs.tbl_write", dut_a.u_regs.tbl_write, dut_b.u_regs.tbl_write);
    compare("u_regs.tbl_address", dut_a.u_regs.tbl_address, dut_b.u_regs.tbl_address);
    compare("u_regs.tbl_write_data", dut_a.u_regs.tbl_write_data, dut_b.u_regs.tbl_write_data);
    compare("u_regs.order_fraction", dut_a.u_regs.order_fraction, dut_b.u_regs.order_fraction);
    compare("u_regs.alpha", dut_a.u_regs.alpha, dut_b.u_regs.alpha);
    compare("u_regs.beta", dut_a.u_regs.beta, dut_b.u_regs.beta);
    compare("u_regs.table_end", dut_a.u_regs.table_end, dut_b.u_regs.table_end);
    compare("u_regs.accepted", dut_a.u_regs.accepted, dut_b.u_regs.accepted);
    compare("u_regs.overrun", dut_a.u_regs.overrun, dut_b.u_regs.overrun);
    compare("u_regs.repeated", dut_a.u_regs.repeated, dut_b.u_regs.repeated);

    // u_angle table port
    compare("u_angle.request_seen", dut_a.u_angle.request_seen, dut_b.u_angle.request_seen);
    compare("u_angle.pending", dut_a.u_angle.pending, dut_b.u_angle.pending);
    compare("u_angle.access", dut_a.u_angle.access, dut_b.u_angle.access);
    compare("u_angle.tbl_done", dut_a.u_angle.tbl_done, dut_b.u_angle.tbl_done);
    compare("u_angle.pending_address", dut_a.u_angle.pending_address, dut_b.u_angle.pending_address);
    compare("u_angle.pending_write", dut_a.u_angle.pending_write, dut_b.u_angle.pending_write);
    compare("u_angle.pending_data", dut_a.u_angle.pending_data, dut_b.u_angle.pending_data);
    compare("u_angle.tbl_read_data", dut_a.u_angle.tbl_read_data, dut_b.u_angle.tbl_read_data);

    // u_angle.u_table
    compare("u_angle.u_table.enable_q", dut_a.u_angle.u_table.enable_q, dut_b.u_angle.u_table.enable_q);
    compare("u_angle.u_table.write_q", dut_a.u_angle.u_table.write_q, dut_b.u_angle.u_table.write_q);
    compare("u_angle.u_table.read_pending", dut_a.u_angle.u_table.read_pending, dut_b.u_angle.u_table.read_pending);
    compare("u_angle.u_table.address_q", dut_a.u_angle.u_table.address_q, dut_b.u_angle.u_table.address_q);
    compare("u_angle.u_table.write_data_q", dut_a.u_angle.u_table.write_data_q, dut_b.u_angle.u_table.write_data_q);
    compare("u_angle.u_table.read_data", dut_a.u_angle.u_table.read_data, dut_b.u_angle.u_table.read_data);

    // reset synchronizer
    compare("u_reset_clk.release_n", dut_a.u_reset_clk.release_n, dut_b.u_reset_clk.release_n);
  endfunction

  // clk half, at the edge
  function automatic void compare_clk_edge();
    // table memory port
    compare("u_angle.u_table.request", dut_a.u_angle.u_table.request, dut_b.u_angle.u_table.request);
    compare("u_angle.u_table.write", dut_a.u_angle.u_table.write, dut_b.u_angle.u_table.write);
    compare("u_angle.u_table.address", dut_a.u_angle.u_table.address, dut_b.u_angle.u_table.address);
    compare("u_angle.u_table.write_data", dut_a.u_angle.u_table.write_data, dut_b.u_angle.u_table.write_data);
    compare("u_angle.u_table.u_macro.A_MEN", dut_a.u_angle.u_table.u_macro.A_MEN, dut_b.u_angle.u_table.u_macro.A_MEN);
    compare("u_angle.u_table.u_macro.A_WEN", dut_a.u_angle.u_table.u_macro.A_WEN, dut_b.u_angle.u_table.u_macro.A_WEN);
    compare("u_angle.u_table.u_macro.A_REN", dut_a.u_angle.u_table.u_macro.A_REN, dut_b.u_angle.u_table.u_macro.A_REN);
    compare("u_angle.u_table.u_macro.A_ADDR", dut_a.u_angle.u_table.u_macro.A_ADDR, dut_b.u_angle.u_table.u_macro.A_ADDR);
    compare("u_angle.u_table.u_macro.A_DIN", dut_a.u_angle.u_table.u_macro.A_DIN, dut_b.u_angle.u_table.u_macro.A_DIN);

    // unit clock gates
    compare("u_window.u_clock_gate.enable", dut_a.u_window.u_clock_gate.enable, dut_b.u_window.u_clock_gate.enable);
    compare("u_covariance.u_clock_gate.enable", dut_a.u_covariance.u_clock_gate.enable,
            dut_b.u_covariance.u_clock_gate.enable);
    compare("u_solve.u_clock_gate.enable", dut_a.u_solve.u_clock_gate.enable, dut_b.u_solve.u_clock_gate.enable);
    compare("u_root.u_clock_gate.enable", dut_a.u_root.u_clock_gate.enable, dut_b.u_root.u_clock_gate.enable);
    compare("u_track.u_gate.enable", dut_a.u_track.u_gate.enable, dut_b.u_track.u_gate.enable);
    compare("u_angle.u_clock_gate.enable", dut_a.u_angle.u_clock_gate.enable, dut_b.u_angle.u_clock_gate.enable);
    compare("u_result.u_clock_gate.enable", dut_a.u_result.u_clock_gate.enable, dut_b.u_result.u_clock_gate.enable);
  endfunction

  function automatic logic [15:0] table_entry(input int copy, input int entry);
    if (copy == 0) begin
      return dut_a.u_angle.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry];
    end
    return dut_b.u_angle.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry];
  endfunction

  function automatic logic [31:0] counter_value(input int copy, input logic [11:0] address);
    if (copy == 0) begin
      return address == ACCEPTED ? dut_a.u_regs.accepted : dut_a.u_regs.overrun;
    end
    return address == ACCEPTED ? dut_b.u_regs.accepted : dut_b.u_regs.overrun;
  endfunction

  // trial kinds
  function automatic string kind_name(input kind_t kind);
    case (kind)
      ORDER_READ: return "ORDER read";
      ORDER_WRITE: return "ORDER write";
      GAIN_READ: return "GAIN read";
      GAIN_WRITE: return "GAIN write";
      TABLE_END_READ: return "TABLE_END read";
      TABLE_END_WRITE: return "TABLE_END write";
      COUNTER_READ: return "ACCEPTED read";
      COUNTER_WRITE: return "OVERRUN write";
      TABLE_READ: return "table read";
      default: return "table write";
    endcase
  endfunction

  function automatic logic [11:0] entry_address(input int entry);
    return TABLE + 12'(entry * 4);
  endfunction

  function automatic logic [11:0] kind_address(input kind_t kind);
    case (kind)
      ORDER_READ, ORDER_WRITE: return ORDER;
      GAIN_READ, GAIN_WRITE: return GAIN;
      TABLE_END_READ, TABLE_END_WRITE: return TABLE_END;
      COUNTER_READ: return ACCEPTED;
      COUNTER_WRITE: return OVERRUN;
      TABLE_READ: return entry_address(ENTRY_READ);
      default: return entry_address(ENTRY_WRITE);
    endcase
  endfunction

  function automatic bit kind_write(input kind_t kind);
    return kind inside {ORDER_WRITE, GAIN_WRITE, TABLE_END_WRITE, COUNTER_WRITE, TABLE_WRITE};
  endfunction

  function automatic bit kind_table(input kind_t kind);
    return kind inside {TABLE_READ, TABLE_WRITE};
  endfunction

  // the upper bits of the written words are ignored by the block
  function automatic logic [31:0] kind_data(input kind_t kind);
    case (kind)
      ORDER_WRITE: return 32'hA5A5_A55C;
      GAIN_WRITE: return 32'h5A5A_1E77;
      TABLE_END_WRITE: return 32'hC3C3_2BCD;
      COUNTER_WRITE: return 32'h0000_0001;
      TABLE_WRITE: return 32'h9696_F0E1;
      default: return READ_FILL | 32'(kind_address(kind));
    endcase
  endfunction

  function automatic logic [31:0] kind_new(input kind_t kind);
    case (kind)
      ORDER_WRITE: return 32'h0000_005C;
      GAIN_WRITE: return 32'h0000_1E77;
      TABLE_END_WRITE: return 32'h0000_2BCD;
      COUNTER_WRITE: return 32'd0;
      default: return 32'h0000_F0E1;
    endcase
  endfunction

  logic [31:0] counter_old;

  function automatic logic [31:0] kind_old(input kind_t kind);
    case (kind)
      ORDER_READ, ORDER_WRITE: return ORDER_OLD;
      GAIN_READ, GAIN_WRITE: return GAIN_OLD;
      TABLE_END_READ, TABLE_END_WRITE: return TABLE_END_OLD;
      COUNTER_READ, COUNTER_WRITE: return counter_old;
      TABLE_READ: return READ_ENTRY_VALUE;
      default: return WRITE_ENTRY_OLD;
    endcase
  endfunction

  // value after rst_n, which clears the configuration and the counters and keeps the table
  function automatic logic [31:0] kind_default(input kind_t kind);
    case (kind)
      ORDER_READ, ORDER_WRITE: return 32'(ORDER_DEFAULT);
      GAIN_READ, GAIN_WRITE: return {16'd0, BETA_DEFAULT, ALPHA_DEFAULT};
      TABLE_END_READ, TABLE_END_WRITE: return 32'(TABLE_END_DEFAULT);
      COUNTER_READ, COUNTER_WRITE: return 32'd0;
      default: return kind_old(kind);
    endcase
  endfunction

  // bus
  // Each copy has its own master, driven at the falling edge of pclk and read 1 ns before the rising edge. The
  // two run the same sequence, so their buses are identical until the copies part. A master drops its transfer
  // at the first falling edge that finds its copy's presetn low.
  task automatic idle(input int copy);
    apb_psel[copy] = 1'b0;
    apb_penable[copy] = 1'b0;
    apb_pwrite[copy] = 1'b0;
    apb_paddr[copy] = '0;
    apb_pwdata[copy] = '0;
  endtask

  task automatic transfer(input int copy, input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error, output int cycles, output int end_edge);
    read_data = 'x;
    error = 1'bx;
    cycles = 0;
    end_edge = TIMED_OUT;
    @(negedge pclk);
    apb_psel[copy] = 1'b1;
    apb_penable[copy] = 1'b0;
    apb_pwrite[copy] = write;
    apb_paddr[copy] = address;
    apb_pwdata[copy] = data;
    forever begin
      @(negedge pclk);
      if (presetn[copy] !== 1'b1) begin
        end_edge = ABANDONED;
        break;
      end
      apb_penable[copy] = 1'b1;
      cycles++;
      #(PCLK_HALF - 1.0);
      if (apb_pready[copy] === 1'b1) begin
        read_data = apb_prdata[copy];
        error = apb_pslverr[copy];
        end_edge = pclk_edges + 1;
        @(negedge pclk);
        break;
      end
      if (cycles >= TIMEOUT_CYCLES) begin
        break;
      end
    end
    idle(copy);
  endtask

  task automatic expect_transfer(input int copy, input logic write, input logic [11:0] address,
                                 input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] read_data;
    logic error;
    int cycles;
    int end_edge;
    transfer(copy, write, address, data, read_data, error, cycles, end_edge);
    if (end_edge < 0 || error !== 1'b0 || (!write && read_data !== expected)) begin
      fail("preamble", $sformatf("%s transfer to %03h, write %b: end %0d, apb_pslverr %b, read %h, expected %h",
                                 copy_name(copy), address, write, end_edge, error, read_data, expected));
    end
  endtask

  // apb_pready stays low while presetn is low and until two pclk edges after it rises
  int preset_edges [2] = '{0, 0};

  always @(posedge pclk) begin
    for (int copy = 0; copy < 2; copy++) begin
      if (presetn[copy] !== 1'b1) begin
        preset_edges[copy] = 0;
      end else if (preset_edges[copy] < 8) begin
        preset_edges[copy]++;
      end
      if (preset_edges[copy] <= 3 && apb_pready[copy] === 1'b1) begin
        fail("apb_pready", $sformatf("%s apb_pready high with presetn low or just released", copy_name(copy)));
      end
    end
  end

  // snapshots
  // A first snapshot, one dropped a cycle later and a repeat of the first group one slot later leave ACCEPTED,
  // OVERRUN and REPEAT nonzero for the counter trials.
  task automatic offer(input logic [5:0] group);
    snap_valid = 1'b1;
    snap_group = group;
    snap_data = {5{32'h1D3C_0E71 ^ {26'd0, group}}};
    @(negedge clk);
    snap_valid = 1'b0;
    snap_group = '0;
    snap_data = '0;
  endtask

  task automatic offer_snapshots();
    @(negedge clk);
    offer(6'd5);
    offer(6'd9);
    repeat (GRADE_SLOT_CYCLES - 2) @(negedge clk);
    offer(6'd5);
  endtask

  // trial state
  logic [31:0] result_data [2];
  logic result_error [2];
  int result_cycles [2];
  int result_end [2];
  logic [31:0] readback_data [2];
  logic readback_error [2];
  int readback_cycles [2];
  int readback_end [2];
  int reset_edge [2];
  logic [15:0] table_before [2][512];
  bit released;
  bit recovered;
  int reference_cycles;
  int reference_clk_window;
  int setup_edge;

  task automatic begin_trial(input int phase);
    rst_n = '0;
    presetn = '0;
    released = 1'b0;
    recovered = 1'b0;
    @(negedge pclk);
    phase_offset = phase_ns(phase);
    phase_request = 1'b1;
    repeat (3) @(posedge pclk);
    #(RELEASE_DELAY);
    rst_n = '1;
    presetn = '1;
    repeat (RECOVERY_EDGES) @(posedge pclk);
  endtask

  // The last table access of the preamble is at another entry, and a write before the table read trial. The last
  // transfer reads ID. Every port register then takes a new value in the transfer under test.
  task automatic preamble(input int copy, input kind_t kind);
    expect_transfer(copy, 1'b1, ORDER, ORDER_OLD, 'x);
    expect_transfer(copy, 1'b1, GAIN, GAIN_OLD, 'x);
    expect_transfer(copy, 1'b1, TABLE_END, TABLE_END_OLD, 'x);
    expect_transfer(copy, 1'b1, entry_address(ENTRY_READ), READ_ENTRY_VALUE, 'x);
    expect_transfer(copy, 1'b1, entry_address(ENTRY_WRITE), WRITE_ENTRY_OLD, 'x);
    expect_transfer(copy, 1'b1, entry_address(ENTRY_OTHER), OTHER_ENTRY_VALUE, 'x);
    expect_transfer(copy, 1'b0, entry_address(ENTRY_OTHER), READ_FILL, OTHER_ENTRY_VALUE);
    if (kind == TABLE_READ) begin
      expect_transfer(copy, 1'b1, entry_address(ENTRY_OTHER), OTHER_ENTRY_VALUE, 'x);
    end
    expect_transfer(copy, 1'b0, ID, READ_FILL, 32'h4144_4F41);
  endtask

  task automatic exercise(input int copy, input kind_t kind, input reset_t reset);
    transfer(copy, kind_write(kind), kind_address(kind), kind_data(kind), result_data[copy], result_error[copy],
             result_cycles[copy], result_end[copy]);
    if (reset == RESET_CLK) begin
      wait (recovered);
    end else if (reset == RESET_APB) begin
      wait (released);
    end
    transfer(copy, 1'b0, kind_address(kind), READ_FILL, readback_data[copy], readback_error[copy],
             readback_cycles[copy], readback_end[copy]);
  endtask

  function automatic string reset_name(input reset_t reset);
    if (reset == RESET_CLK) begin
      return "rst_n";
    end
    return "presetn";
  endfunction

  function automatic string window_clock(input reset_t reset);
    if (reset == RESET_CLK) begin
      return "pclk";
    end
    return "clk";
  endfunction

  function automatic void set_reset(input reset_t reset, input int copy, input logic value);
    if (reset == RESET_CLK) begin
      rst_n[copy] = value;
    end else begin
      presetn[copy] = value;
    end
  endfunction

  // window
  // rst_n is taken before a pclk edge and presetn before a clk edge. The pclk half is compared after a pclk edge,
  // the clk half after a clk edge, and the memory port and clock gate enables at the clk edge itself.
  task automatic strike(input reset_t reset, input int window, input realtime setup_time, input realtime first_clk);
    realtime target;
    realtime edge_time;
    if (reset == RESET_CLK) begin
      target = setup_time + PCLK_HALF + window * PCLK_PERIOD;
    end else begin
      target = first_clk + window * CLK_PERIOD;
    end
    #(target - LEAD - $realtime);
    set_reset(reset, 0, 1'b0);
    reset_edge[0] = pclk_edges;
    if (reset == RESET_CLK) begin
      @(posedge pclk);
    end else begin
      @(posedge clk);
      compare_clk_edge();
    end
    edge_time = $realtime;
    #(LEAD);
    set_reset(reset, 1, 1'b0);
    reset_edge[1] = pclk_edges;
    #(SETTLE);
    if (edge_time - target > 0.0005 || target - edge_time > 0.0005 ||
        (reset == RESET_CLK ? pclk_rise : clk_rise) != edge_time) begin
      fail("bench", $sformatf("edge at %0.3f ns, expected at %0.3f ns", edge_time, target));
    end
    if (reset == RESET_CLK) begin
      compare_pclk_half();
    end else begin
      compare_clk_half();
    end

    repeat (reset == RESET_CLK ? RST_N_LOW_CYCLES : PRESETN_LOW_CYCLES) @(posedge pclk);
    #(RELEASE_DELAY);
    set_reset(reset, 0, 1'b1);
    set_reset(reset, 1, 1'b1);
    released = 1'b1;
    if (reset == RESET_CLK) begin
      repeat (RECOVERY_EDGES) @(posedge pclk);
      recovered = 1'b1;
    end
  endtask

  // outcomes
  function automatic void check_ended(input int copy, input kind_t kind, input bit undisturbed);
    if (result_error[copy] !== 1'b0) begin
      fail("apb_pslverr", $sformatf("%s transfer ended with apb_pslverr %b after %0d cycles", copy_name(copy),
                                    result_error[copy], result_cycles[copy]));
    end else if (!undisturbed && result_cycles[copy] != reference_cycles) begin
      fail("apb_pready", $sformatf("%s transfer ended normally after %0d cycles, undisturbed after %0d",
                                   copy_name(copy), result_cycles[copy], reference_cycles));
    end else if (!kind_write(kind) && result_data[copy] !== kind_old(kind)) begin
      fail("apb_prdata", $sformatf("%s read %h, expected %h", copy_name(copy), result_data[copy], kind_old(kind)));
    end
  endfunction

  function automatic void check_readback(input int copy, input logic [31:0] first, input logic [31:0] second);
    if (readback_end[copy] < 0) begin
      fail("apb_pready", $sformatf("%s read-back not served within %0d cycles", copy_name(copy), TIMEOUT_CYCLES));
    end else if (readback_error[copy] !== 1'b0) begin
      fail("apb_pslverr", $sformatf("%s read-back ended with apb_pslverr %b", copy_name(copy), readback_error[copy]));
    end else if (readback_data[copy] !== first && readback_data[copy] !== second) begin
      if (first === second) begin
        fail("apb_prdata", $sformatf("%s read-back %h, expected %h", copy_name(copy), readback_data[copy], first));
      end else begin
        fail("apb_prdata", $sformatf("%s read-back %h, expected %h or %h", copy_name(copy), readback_data[copy],
                                     first, second));
      end
    end
    if (readback_cycles[copy] > readback_longest) begin
      readback_longest = readback_cycles[copy];
    end
  endfunction

  function automatic void check_outcome(input int copy, input kind_t kind, input reset_t reset);
    logic [31:0] after_write;
    bit due;
    int expected_cycles;
    after_write = kind_write(kind) ? kind_new(kind) : kind_old(kind);
    case (reset)
      RESET_NONE: begin
        check_ended(copy, kind, 1'b1);
        if (kind_table(kind) ? !(result_cycles[copy] inside {[TABLE_CYCLES_MIN:TABLE_CYCLES_MAX]}) :
                               !(result_cycles[copy] inside {[REGISTER_CYCLES_MIN:REGISTER_CYCLES_MAX]})) begin
          fail("apb_pready", $sformatf("%s undisturbed transfer ended after %0d cycles", copy_name(copy),
                                       result_cycles[copy]));
        end
        check_readback(copy, after_write, after_write);
      end
      RESET_CLK: begin
        due = setup_edge + reference_cycles - 1 <= reset_edge[copy] + READY_DUE_EDGES;
        if (due) begin
          expected_cycles = reference_cycles;
        end else begin
          expected_cycles = reset_edge[copy] + RESET_END_EDGES - setup_edge;
          if (expected_cycles < RESET_END_CYCLES) begin
            expected_cycles = RESET_END_CYCLES;
          end
        end
        if (result_end[copy] < 0) begin
          fail("apb_pready", $sformatf("%s transfer met by rst_n not ended within %0d cycles, expected after %0d",
                                       copy_name(copy), TIMEOUT_CYCLES, expected_cycles));
        end else if (result_cycles[copy] != expected_cycles) begin
          fail("apb_pready", $sformatf("%s transfer met by rst_n ended after %0d cycles, expected after %0d",
                                       copy_name(copy), result_cycles[copy], expected_cycles));
        end else if (due) begin
          check_ended(copy, kind, 1'b0);
        end else if (result_error[copy] !== 1'b1) begin
          fail("apb_pslverr", $sformatf("%s transfer met by rst_n ended without apb_pslverr", copy_name(copy)));
        end else if (!kind_write(kind) && result_data[copy] !== 32'd0) begin
          fail("apb_prdata", $sformatf("%s read ended with apb_pslverr and %h, expected 0", copy_name(copy),
                                       result_data[copy]));
        end
        if (kind == TABLE_WRITE) begin
          check_readback(copy, kind_old(kind), kind_new(kind));
        end else begin
          check_readback(copy, kind_default(kind), kind_default(kind));
        end
      end
      default: begin
        if (result_end[copy] == TIMED_OUT) begin
          fail("apb_pready", $sformatf("%s transfer met by presetn neither ended nor dropped within %0d cycles",
                                       copy_name(copy), TIMEOUT_CYCLES));
        end else if (result_end[copy] != ABANDONED) begin
          check_ended(copy, kind, 1'b0);
        end
        if (result_end[copy] == ABANDONED) begin
          check_readback(copy, kind_old(kind), after_write);
        end else begin
          check_readback(copy, after_write, after_write);
        end
      end
    endcase
  endfunction

  // Only the addressed entry may change, and only in a write.
  function automatic void check_table(input kind_t kind, input reset_t reset);
    logic [15:0] value;
    for (int entry = 0; entry < 512; entry++) begin
      if (table_before[0][entry] !== table_before[1][entry]) begin
        fail("table", $sformatf("entry %03h differs between the copies before the transfer", entry));
        break;
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      for (int entry = 0; entry < 512; entry++) begin
        value = table_entry(copy, entry);
        if (kind == TABLE_WRITE && entry == ENTRY_WRITE) begin
          if (value !== kind_new(kind) && (reset == RESET_NONE || value !== table_before[copy][entry])) begin
            fail($sformatf("table entry %03h", entry), $sformatf("%s holds %h, before %h, written %h",
                                                                 copy_name(copy), value, table_before[copy][entry],
                                                                 kind_new(kind)));
          end
        end else if (value !== table_before[copy][entry]) begin
          fail($sformatf("table entry %03h", entry), $sformatf("%s changed from %h to %h", copy_name(copy),
                                                               table_before[copy][entry], value));
        end
      end
    end
  endfunction

  // trial
  task automatic run_trial(input kind_t kind, input int phase, input reset_t reset, input int window);
    realtime setup_time;
    realtime first_clk;

    trials++;
    if (reset == RESET_NONE) begin
      trial_text = $sformatf("trial %0d, %s at phase %0.2f ns, undisturbed", trials, kind_name(kind),
                             phase_ns(phase));
    end else begin
      windows++;
      trial_text = $sformatf("trial %0d, %s at phase %0.2f ns, %s before %s edge %0d", trials, kind_name(kind),
                             phase_ns(phase), reset_name(reset), window_clock(reset), window);
    end

    begin_trial(phase);
    offer_snapshots();

    // the angle unit is idle again 90 cycles after the last snapshot
    fork
      preamble(0, kind);
      preamble(1, kind);
      repeat (IDLE_CYCLES) @(posedge clk);
    join
    for (int copy = 0; copy < 2; copy++) begin
      for (int entry = 0; entry < 512; entry++) begin
        table_before[copy][entry] = table_entry(copy, entry);
      end
    end
    counter_old = counter_value(0, kind_address(kind));

    // The setup cycle starts at the next falling edge. Windows are counted from the pclk edge that ends it and
    // from the first clk edge after its start.
    @(negedge pclk);
    setup_time = $realtime + PCLK_PERIOD;
    setup_edge = pclk_edges + 2;
    first_clk = clk_rise;
    while (first_clk < setup_time) begin
      first_clk += CLK_PERIOD;
    end
    if (reset != RESET_NONE) begin
      trial_text = $sformatf("%s at %0.3f ns", trial_text, reset == RESET_CLK ?
                             setup_time + PCLK_HALF + window * PCLK_PERIOD : first_clk + window * CLK_PERIOD);
    end
    fork
      exercise(0, kind, reset);
      exercise(1, kind, reset);
      if (reset != RESET_NONE) begin
        strike(reset, window, setup_time, first_clk);
      end
    join

    // the last clk window of the undisturbed transfer is the last clk edge before the one with apb_pready
    if (reset == RESET_NONE) begin
      reference_cycles = result_cycles[0];
      reference_clk_window = 0;
      while (first_clk + (reference_clk_window + 1) * CLK_PERIOD <
             setup_time + PCLK_HALF + reference_cycles * PCLK_PERIOD) begin
        reference_clk_window++;
      end
    end
    for (int copy = 0; copy < 2; copy++) begin
      check_outcome(copy, kind, reset);
    end
    check_table(kind, reset);
  endtask

  task automatic finish_run();
    foreach (failure_count[name]) begin
      $display("BENCH FAIL %s: %0d times, first in %s", name, failure_count[name], failure_first[name]);
    end
    $display("bridge reset windows: %0d trials, %0d windows, %0d comparisons, read-backs within %0d pclk cycles",
             trials, windows, comparisons, readback_longest);
    if (failures == 0) begin
      $display("BENCH PASS %0d trials, %0d windows", trials, windows);
    end else begin
      $display("BENCH FAIL %0d failures in %0d trials, %0d windows", failures, trials, windows);
      $error("%0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    idle(0);
    idle(1);
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        run_trial(kind_t'(kind), phase, RESET_NONE, 0);
        for (int window = 0; window <= reference_cycles + PCLK_WINDOWS_AFTER; window++) begin
          run_trial(kind_t'(kind), phase, RESET_CLK, window);
        end
        for (int window = 0; window <= reference_clk_window + CLK_WINDOWS_AFTER; window++) begin
          run_trial(kind_t'(kind), phase, RESET_APB, window);
        end
      end
    end
    finish_run();
  end

  initial begin
    #(20_000_000.0);
    fail("bench", "watchdog: the trials did not finish within 20 ms");
    finish_run();
  end

endmodule
