`timescale 1ns / 1ps

module reset_pulse_tb;

  import doa_pkg::*;

  localparam realtime CLK_HIGH = 4.167;
  localparam realtime CLK_LOW = 4.166;
  localparam realtime CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam realtime PCLK_HALF = 10.0;
  localparam realtime PCLK_PERIOD = 2.0 * PCLK_HALF;

  // pulse sweep
  // Falls lie on a 0.5 ns grid that holds 5.8 ns and 6.3 ns before the setup cycle of the write and never meets a
  // pclk edge, and no width moves a rise onto one, so the edge counts taken at the reset edges are exact.
  localparam realtime FALL_FIRST = -70.3;
  localparam realtime FALL_STEP = 0.5;
  localparam int FALLS = 481;
  localparam int WIDTHS = 9;
  localparam int PHASES = 10;
  localparam int ORIGIN_CYCLES = 14;

  // transfer lengths in pclk cycles after the setup cycle
  localparam int REGISTER_CYCLES_MIN = 4;
  localparam int REGISTER_CYCLES_MAX = 7;
  localparam int TABLE_CYCLES_MIN = 7;
  localparam int TABLE_CYCLES_MAX = 15;
  localparam int TIMEOUT_CYCLES = 40;

  // reset rules, in rising pclk edges after a reset edge
  localparam int DUE_EDGES = 2;
  localparam int ERROR_EDGES = 3;
  localparam int ERROR_CYCLES_MIN = 2;
  localparam int RECOVERY_EDGES = 4;
  localparam int PRESET_SYNC_EDGES = 2;

  // order section
  localparam int GAPS = 8;
  localparam int RELEASE_PHASES = 6;
  localparam int HOLD_CYCLES = 10;
  localparam realtime ASSERT_DELAY = 3.3;
  localparam realtime ASSERT_GAP = 7.3;

  localparam int PRINT_LIMIT = 3;
  localparam int NEVER = 1 << 30;
  localparam realtime FAR = 1.0e12;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] ORDER = 12'h008;
  localparam logic [11:0] GAIN = 12'h00C;
  localparam logic [11:0] TABLE = 12'h800;
  localparam int ENTRY = 9'h15C;
  localparam logic [11:0] ENTRY_ADDRESS = TABLE + 12'(ENTRY * 4);

  localparam logic [31:0] ID_VALUE = 32'h4144_4F41;
  localparam logic [31:0] ORDER_RESET = 32'(ORDER_DEFAULT);
  localparam logic [31:0] GAIN_RESET = {16'd0, BETA_DEFAULT, ALPHA_DEFAULT};
  localparam logic [31:0] ORDER_OLD = 32'h0000_0021;
  localparam logic [31:0] GAIN_OLD = 32'h0000_3344;
  localparam logic [31:0] ORDER_NEW = 32'h0000_0077;
  localparam logic [31:0] GAIN_NEW = 32'h0000_6565;
  localparam logic [31:0] READ_FILL = 32'h6B6B_0000;

  typedef enum int {
    GAIN_WRITE,
    ORDER_WRITE,
    TABLE_WRITE,
    KINDS
  } kind_t;

  typedef enum int {
    ID_NEXT,
    TARGET_NEXT,
    FOLLOWERS
  } follower_t;

  typedef enum int {
    SERVE,
    REFUSE,
    EITHER
  } rule_t;

  typedef struct {
    logic write;
    logic [11:0] address;
    int setup_edge;
    realtime setup_time;
    int cycles;
    bit ended;
    logic [31:0] read_data;
    logic error;
  } transfer_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire res_valid;
  wire [63:0] res_data;
  wire [12:0] scan_out;

  arnica_doa dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .snap_valid(1'b0),
    .snap_group(6'd0),
    .snap_data(160'd0),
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

  // clocks
  // pclk is held low on request until align_offset after the next rising clk edge, so that every trial of one
  // phase starts from the same pair of edges.
  realtime align_offset = 0.0;
  bit align_request = 1'b0;

  initial begin
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #2.0;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
      if (align_request) begin
        @(posedge clk);
        #(align_offset);
        align_request = 1'b0;
      end
    end
  end

  // pclk rises this long after a rising clk edge, the phases spread over a whole clk period
  function automatic realtime phase_ns(input int phase);
    return 0.13 + CLK_PERIOD * phase / PHASES;
  endfunction

  function automatic realtime width_ns(input int index);
    case (index)
      0: return 1.5;
      1: return 2.2;
      2: return 3.4;
      3: return 6.6;
      4: return 9.7;
      5: return 15.1;
      6: return 22.5;
      7: return 31.9;
      default: return 40.0;
    endcase
  endfunction

  realtime pclk_rise = 0.0;
  int pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_rise = $realtime;
    pclk_edges++;
  end

  // results
  int trials = 0;
  int pulses = 0;
  int order_trials = 0;
  int failures = 0;
  int failures_before = 0;
  int failed_trials = 0;
  int failed_order_trials = 0;
  int writes_served = 0;
  int writes_refused = 0;
  int table_taken = 0;
  int next_served = 0;
  int next_refused = 0;
  string trial_text;
  int origin_edge = 0;
  int failure_count [string];
  string failure_first [string];

  function automatic void fail(input string what, input string detail);
    failures++;
    if (!failure_count.exists(what)) begin
      failure_count[what] = 0;
      failure_first[what] = {trial_text, ", ", detail};
    end
    failure_count[what]++;
    if (failure_count[what] <= PRINT_LIMIT) begin
      $display("BENCH FAIL %s: %s, %s", what, trial_text, detail);
    end
  endfunction

  // resets
  bit pulsed = 1'b0;
  bit pulse_done = 1'b1;
  realtime fall_time = FAR;
  realtime rise_time = FAR;
  int fall_edge = NEVER;
  int rise_edge = NEVER;
  int preset_rise_edge = 0;

  task automatic pulse(input realtime fall_at, input realtime width);
    #(fall_at - $realtime);
    rst_n = 1'b0;
    fall_time = $realtime;
    fall_edge = pclk_edges;
    #(width);
    rst_n = 1'b1;
    rise_time = $realtime;
    rise_edge = pclk_edges;
    pulse_done = 1'b1;
  endtask

  // apb_pready stays low while presetn is low and until its synchronized release
  int preset_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      preset_edges = 0;
    end else if (preset_edges < 8) begin
      preset_edges++;
    end
    if (preset_edges <= PRESET_SYNC_EDGES && apb_pready === 1'b1) begin
      fail("apb_pready with presetn low", $sformatf("apb_pready high at the rising pclk edge %0d after presetn rose",
                                                    preset_edges));
    end
  end

  // table macro
  // Writes are taken from the macro pins at its own clock edge, where the flops before it have not yet moved.
  realtime macro_time [$];
  logic [8:0] macro_address [$];
  logic [15:0] macro_data [$];
  logic [15:0] table_before [512];

  always @(posedge dut.u_angle.u_table.u_macro.A_CLK) begin
    if (dut.u_angle.u_table.u_macro.A_MEN === 1'b1 && dut.u_angle.u_table.u_macro.A_WEN === 1'b1) begin
      macro_time.push_back($realtime);
      macro_address.push_back(dut.u_angle.u_table.u_macro.A_ADDR);
      macro_data.push_back(dut.u_angle.u_table.u_macro.A_DIN);
    end
  end

  function automatic logic [15:0] table_entry(input int entry);
    return dut.u_angle.u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry];
  endfunction

  function automatic void keep_table();
    for (int entry = 0; entry < 512; entry++) begin
      table_before[entry] = table_entry(entry);
    end
    macro_time.delete();
    macro_address.delete();
    macro_data.delete();
  endfunction

  // Only ENTRY may change, and only to the written value.
  function automatic void check_table(input bit table_write, input logic [15:0] written);
    for (int index = 0; index < macro_time.size(); index++) begin
      if (!table_write || macro_address[index] != ENTRY || macro_data[index] !== written) begin
        fail("table macro written elsewhere", $sformatf("entry %03h took %h", macro_address[index],
                                                        macro_data[index]));
      end
    end
    for (int entry = 0; entry < 512; entry++) begin
      if (entry != ENTRY && table_entry(entry) !== table_before[entry]) begin
        fail("table entry changed", $sformatf("entry %03h changed from %h to %h", entry, table_before[entry],
                                              table_entry(entry)));
      end
    end
  endfunction

  // bus
  // The master drives at the falling edge of pclk and samples 1 ns before the rising edge. A transfer starts at
  // the falling edge inside its setup cycle and returns at the falling edge of the cycle after the one with
  // apb_pready, so that the next one can set up there at once.
  task automatic idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output transfer_t result);
    result.write = write;
    result.address = address;
    result.setup_edge = pclk_edges;
    result.setup_time = pclk_rise;
    result.cycles = 0;
    result.ended = 1'b0;
    result.read_data = 'x;
    result.error = 1'bx;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    while (!result.ended && result.cycles < TIMEOUT_CYCLES) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      result.cycles++;
      #(PCLK_HALF - 1.0);
      if (apb_pready === 1'b1) begin
        result.ended = 1'b1;
        result.read_data = apb_prdata;
        result.error = apb_pslverr;
      end
    end
    @(negedge pclk);
  endtask

  realtime align_time = 0.0;
  int align_edge = 0;

  task automatic align(input int phase);
    align_offset = phase_ns(phase);
    align_request = 1'b1;
    wait (!align_request);
    @(negedge pclk);
    align_time = pclk_rise;
    align_edge = pclk_edges;
  endtask

  // outcomes
  function automatic string offset_text(input realtime offset);
    return offset < 0.0 ? $sformatf("-%0.1f ns", -offset) : $sformatf("+%0.1f ns", offset);
  endfunction

  function automatic string seen(input transfer_t transfer);
    if (!transfer.ended) begin
      return $sformatf("set up at P%0d, no apb_pready after %0d cycles", transfer.setup_edge - origin_edge,
                       transfer.cycles);
    end
    return $sformatf("set up at P%0d, apb_pready after %0d cycles, apb_pslverr %b, apb_prdata %h",
                     transfer.setup_edge - origin_edge, transfer.cycles, transfer.error, transfer.read_data);
  endfunction

  function automatic int error_cycles(input transfer_t transfer);
    int cycles;
    cycles = fall_edge + ERROR_EDGES - transfer.setup_edge;
    return cycles < ERROR_CYCLES_MIN ? ERROR_CYCLES_MIN : cycles;
  endfunction

  // A served transfer must see apb_pready by ready_limit. A refused one ends at error_cycles when timed is set.
  function automatic bit judge(input string name, input transfer_t transfer, input rule_t rule,
                               input logic [31:0] expected, input int low, input int high, input int ready_limit,
                               input bit timed);
    bit served;
    bit refused;
    string problem;
    served = transfer.ended && transfer.error === 1'b0 && transfer.cycles >= low && transfer.cycles <= high &&
             transfer.setup_edge + transfer.cycles <= ready_limit &&
             (transfer.write || transfer.read_data === expected);
    refused = transfer.ended && transfer.error === 1'b1 && (transfer.write || transfer.read_data === 32'd0) &&
              (!timed || transfer.cycles == error_cycles(transfer));
    if (rule == SERVE && served || rule == REFUSE && refused || rule == EITHER && (served || refused)) begin
      return served;
    end

    if (!transfer.ended) begin
      problem = "no apb_pready";
    end else if (transfer.error === 1'b1) begin
      if (rule == SERVE) begin
        problem = "apb_pslverr where it must be served";
      end else if (timed && transfer.cycles != error_cycles(transfer)) begin
        problem = "apb_pslverr at the wrong cycle";
      end else begin
        problem = "apb_prdata not 0 with apb_pslverr";
      end
    end else if (transfer.error !== 1'b0) begin
      problem = "apb_pslverr unknown";
    end else if (rule == REFUSE) begin
      problem = "served where it must end with apb_pslverr";
    end else if (transfer.cycles < low) begin
      problem = "early apb_pready";
    end else if (transfer.cycles > high) begin
      problem = "late apb_pready";
    end else if (transfer.setup_edge + transfer.cycles > ready_limit) begin
      problem = "served though rst_n fell before apb_pready was due";
    end else begin
      problem = "wrong apb_prdata";
    end
    if (!transfer.write && transfer.ended && transfer.error === 1'b0 && transfer.read_data !== expected) begin
      fail({name, ": ", problem}, $sformatf("%s, expected %h", seen(transfer), expected));
    end else begin
      fail({name, ": ", problem}, seen(transfer));
    end
    return 1'b0;
  endfunction

  // A transfer whose setup cycle began before rst_n fell ends normally if its apb_pready was due by the second
  // edge after the fall; the reference, where known, tells whether it was. One set up while rst_n was low must
  // end with apb_pslverr, one set up before the fourth edge after the rise may, and every later one is served.
  function automatic bit judge_pulse(input string name, input transfer_t transfer, input logic [31:0] expected,
                                     input int low, input int high, input int reference);
    if (!pulsed) begin
      return judge(name, transfer, SERVE, expected, low, high, NEVER, 1'b1);
    end
    if (transfer.setup_time < fall_time) begin
      if (reference < 0) begin
        return judge(name, transfer, EITHER, expected, low, high, fall_edge + DUE_EDGES, 1'b1);
      end
      if (transfer.setup_edge + reference <= fall_edge + DUE_EDGES) begin
        return judge(name, transfer, SERVE, expected, reference, reference, NEVER, 1'b1);
      end
      return judge(name, transfer, REFUSE, expected, low, high, NEVER, 1'b1);
    end
    if (transfer.setup_time < rise_time) begin
      return judge(name, transfer, REFUSE, expected, low, high, NEVER, 1'b1);
    end
    if (transfer.setup_edge < rise_edge + RECOVERY_EDGES) begin
      return judge(name, transfer, EITHER, expected, low, high, NEVER, 1'b1);
    end
    return judge(name, transfer, SERVE, expected, low, high, NEVER, 1'b1);
  endfunction

  // trial kinds
  function automatic string kind_name(input kind_t kind);
    case (kind)
      GAIN_WRITE: return "GAIN";
      ORDER_WRITE: return "ORDER";
      default: return "table";
    endcase
  endfunction

  function automatic logic [11:0] kind_address(input kind_t kind);
    case (kind)
      GAIN_WRITE: return GAIN;
      ORDER_WRITE: return ORDER;
      default: return ENTRY_ADDRESS;
    endcase
  endfunction

  function automatic logic [31:0] kind_old(input kind_t kind);
    return kind == GAIN_WRITE ? GAIN_OLD : ORDER_OLD;
  endfunction

  function automatic logic [31:0] kind_new(input kind_t kind);
    return kind == GAIN_WRITE ? GAIN_NEW : ORDER_NEW;
  endfunction

  function automatic logic [31:0] kind_reset(input kind_t kind);
    return kind == GAIN_WRITE ? GAIN_RESET : ORDER_RESET;
  endfunction

  function automatic int kind_low(input kind_t kind);
    return kind == TABLE_WRITE ? TABLE_CYCLES_MIN : REGISTER_CYCLES_MIN;
  endfunction

  function automatic int kind_high(input kind_t kind);
    return kind == TABLE_WRITE ? TABLE_CYCLES_MAX : REGISTER_CYCLES_MAX;
  endfunction

  // sweep trial
  // The register under test holds an old value before the write, so that a read-back can tell the reset value,
  // the old one and the written one apart. The table entry gets a new value in every trial.
  int reference_cycles [KINDS][PHASES];

  task automatic run_trial(input kind_t kind, input follower_t follower, input int phase, input bit pulse_on,
                           input realtime fall_offset, input realtime width);
    transfer_t preamble;
    transfer_t write;
    transfer_t next;
    transfer_t readback;
    realtime origin;
    logic [31:0] written;
    logic [15:0] entry_old;
    logic [15:0] entry_now;
    logic [31:0] expected;
    logic [31:0] next_expected;
    bit write_served;
    bit taken_before;
    bit taken_after;
    int reference;
    string write_name;
    string next_name;

    trials++;
    failures_before = failures;
    pulsed = pulse_on;
    pulse_done = !pulse_on;
    fall_time = FAR;
    rise_time = FAR;
    fall_edge = NEVER;
    rise_edge = NEVER;
    write_name = {kind_name(kind), " write"};
    next_name = follower == ID_NEXT ? "ID read" : {kind_name(kind), " read"};
    trial_text = $sformatf("trial %0d, %s then %s, phase %0.2f ns", trials, write_name, next_name, phase_ns(phase));
    if (pulse_on) begin
      pulses++;
      trial_text = $sformatf("%s, rst_n low from P0%s for %0.1f ns", trial_text, offset_text(fall_offset), width);
    end else begin
      trial_text = {trial_text, ", no pulse"};
    end

    @(negedge pclk);
    idle();
    align(phase);

    if (kind != TABLE_WRITE) begin
      transfer(1'b1, kind_address(kind), kind_old(kind), preamble);
      idle();
      if (!preamble.ended || preamble.error !== 1'b0) begin
        fail("preamble", seen(preamble));
      end
      written = kind_new(kind);
    end else begin
      entry_old = table_entry(ENTRY);
      written = 32'(16'(trials * 16'h9E37) ^ 16'h5A5A);
      if (written[15:0] === entry_old) begin
        written = ~written & 32'hFFFF;
      end
    end
    keep_table();

    // the write is set up a fixed number of cycles after the alignment, however long the preamble took
    origin = align_time + ORIGIN_CYCLES * PCLK_PERIOD;
    origin_edge = align_edge + ORIGIN_CYCLES;
    if (origin + fall_offset < $realtime) begin
      fail("bench", "preamble too long for the pulse");
    end
    fork
      if (pulse_on) begin
        pulse(origin + fall_offset, width);
      end
      begin
        while ($realtime < origin) begin
          @(negedge pclk);
        end
        transfer(1'b1, kind_address(kind), written, write);
        transfer(1'b0, follower == ID_NEXT ? ID : kind_address(kind), READ_FILL, next);
        idle();
        while (pulse_on && (!pulse_done || pclk_edges < rise_edge + RECOVERY_EDGES)) begin
          @(negedge pclk);
        end
        transfer(1'b0, kind_address(kind), READ_FILL, readback);
        idle();
      end
    join
    if (write.setup_edge != origin_edge || write.setup_time - origin > 0.0005 ||
        origin - write.setup_time > 0.0005) begin
      fail("bench", $sformatf("write set up at %0.3f ns, planned at %0.3f ns", write.setup_time, origin));
    end

    // write
    reference = pulse_on ? reference_cycles[kind][phase] : -1;
    write_served = judge_pulse(write_name, write, 'x, kind_low(kind), kind_high(kind), reference);
    if (!pulse_on && write_served) begin
      reference_cycles[kind][phase] = write.cycles;
    end
    if (write.ended && write.error === 1'b0) begin
      writes_served++;
    end else if (write.ended) begin
      writes_refused++;
    end

    // The write survives only where it was served after the reset had ended.
    if (kind != TABLE_WRITE) begin
      check_table(1'b0, 'x);
      if (write_served && (!pulse_on || fall_time < write.setup_time)) begin
        expected = kind_new(kind);
      end else begin
        expected = pulse_on ? kind_reset(kind) : kind_old(kind);
      end
      if (write_served && (!pulse_on || fall_time < write.setup_time || fall_time > next.setup_time)) begin
        next_expected = kind_new(kind);
      end else begin
        next_expected = pulse_on ? kind_reset(kind) : kind_old(kind);
      end
    end else begin
      // a write that ends with apb_pslverr may have landed only at a macro edge before rst_n fell
      taken_before = 1'b0;
      taken_after = 1'b0;
      foreach (macro_time[index]) begin
        if (macro_address[index] == ENTRY && macro_data[index] === written[15:0]) begin
          if (macro_time[index] <= fall_time) begin
            taken_before = 1'b1;
          end else begin
            taken_after = 1'b1;
          end
        end
      end
      check_table(1'b1, written[15:0]);
      entry_now = table_entry(ENTRY);
      if (write_served) begin
        expected = written;
      end else begin
        if (taken_after) begin
          fail("table write landed after rst_n fell", seen(write));
        end
        if (taken_before) begin
          table_taken++;
        end
        expected = taken_before ? written : 32'(entry_old);
      end
      if (entry_now !== expected[15:0]) begin
        fail("table entry", $sformatf("entry %03h holds %h, before %h, written %h, write %s", ENTRY, entry_now,
                                      entry_old, written[15:0], seen(write)));
      end
      expected = 32'(entry_now);
      next_expected = expected;
    end

    // next transfer and read-back
    if (follower == ID_NEXT) begin
      next_expected = ID_VALUE;
    end
    if (judge_pulse(next_name, next, next_expected, follower == TARGET_NEXT ? kind_low(kind) : REGISTER_CYCLES_MIN,
                    follower == TARGET_NEXT ? kind_high(kind) : REGISTER_CYCLES_MAX, -1)) begin
      next_served++;
    end else if (next.ended && next.error === 1'b1) begin
      next_refused++;
    end
    if (judge_pulse({kind_name(kind), " read-back"}, readback, readback.read_data, kind_low(kind), kind_high(kind),
                    -1) && readback.read_data !== expected) begin
      if (kind != TABLE_WRITE && readback.read_data === kind_new(kind)) begin
        fail({write_name, " landed"}, $sformatf("%s reads %h, expected %h, write %s", kind_name(kind),
                                                readback.read_data, expected, seen(write)));
      end else begin
        fail({kind_name(kind), " read-back"}, $sformatf("reads %h, expected %h, write %s", readback.read_data,
                                                         expected, seen(write)));
      end
    end
    if (failures > failures_before) begin
      failed_trials++;
    end
  endtask

  // order section
  // Both resets are asserted, in either order or together, and released in either order with a gap. The bus is
  // used at once after the later release, or one cycle before it. A transfer set up while rst_n is low and the
  // pclk half is already out of reset must end with apb_pslverr, and every one set up from the fourth edge after
  // the later release is served. Others may end either way, at any time within the timeout.
  realtime rst_rise_time = 0.0;
  int rst_rise_edge = 0;

  function automatic bit judge_order(input string name, input transfer_t transfer, input logic [31:0] expected,
                                     input int low, input int high);
    int later;
    later = rst_rise_edge > preset_rise_edge ? rst_rise_edge : preset_rise_edge;
    if (transfer.setup_edge >= later + RECOVERY_EDGES) begin
      return judge(name, transfer, SERVE, expected, low, high, NEVER, 1'b0);
    end
    if (transfer.setup_time < rst_rise_time && transfer.setup_edge >= preset_rise_edge + PRESET_SYNC_EDGES) begin
      return judge(name, transfer, REFUSE, expected, 1, TIMEOUT_CYCLES, NEVER, 1'b0);
    end
    return judge(name, transfer, EITHER, expected, 1, TIMEOUT_CYCLES, NEVER, 1'b0);
  endfunction

  task automatic release_resets(input bit rst_first, input realtime first_at, input realtime gap);
    #(first_at - $realtime);
    if (rst_first) begin
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      rst_rise_edge = pclk_edges;
    end else begin
      presetn = 1'b1;
      preset_rise_edge = pclk_edges;
    end
    #(gap);
    if (rst_first) begin
      presetn = 1'b1;
      preset_rise_edge = pclk_edges;
    end else begin
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      rst_rise_edge = pclk_edges;
    end
  endtask

  function automatic realtime gap_ns(input int index);
    case (index)
      0: return 0.3;
      1: return 1.7;
      2: return 6.1;
      3: return 13.9;
      4: return 21.4;
      5: return 47.3;
      6: return 88.8;
      default: return 150.2;
    endcase
  endfunction

  task automatic order_trial(input bit power_up, input int assert_order, input bit rst_first, input realtime gap,
                             input realtime release_phase, input bit early, input int phase);
    transfer_t steps [8];
    realtime later_at;
    logic [15:0] entry_old;
    logic [15:0] written;
    logic [31:0] gain_expected;
    logic [31:0] entry_expected;
    bit gain_served;
    bit table_served;

    order_trials++;
    failures_before = failures;
    trial_text = $sformatf("order trial %0d, %s, %s released first, %0.1f ns before %s%s", order_trials,
                           power_up ? "both low from power-up" :
                           assert_order == 0 ? "rst_n asserted first" :
                           assert_order == 1 ? "presetn asserted first" : "both asserted together",
                           rst_first ? "rst_n" : "presetn", gap, rst_first ? "presetn" : "rst_n",
                           early ? ", bus used a cycle early" : "");

    @(negedge pclk);
    idle();
    if (!power_up) begin
      align(phase);
    end
    origin_edge = pclk_edges;
    later_at = $realtime + PCLK_HALF + HOLD_CYCLES * PCLK_PERIOD + release_phase;
    trial_text = $sformatf("%s, later release at P%0d%s", trial_text, HOLD_CYCLES + 1, offset_text(release_phase));
    if (!power_up) begin
      #(ASSERT_DELAY);
      if (assert_order == 0) begin
        rst_n = 1'b0;
        #(ASSERT_GAP);
        presetn = 1'b0;
      end else if (assert_order == 1) begin
        presetn = 1'b0;
        #(ASSERT_GAP);
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b0;
        presetn = 1'b0;
      end
    end
    entry_old = table_entry(ENTRY);
    written = 16'(order_trials * 16'h3B1D) ^ 16'hC3A5;
    if (written === entry_old) begin
      written = ~written;
    end
    keep_table();

    fork
      release_resets(rst_first, later_at - gap, gap);
      begin
        while ($realtime < later_at - (early ? PCLK_PERIOD : 0.0)) begin
          @(negedge pclk);
        end
        transfer(1'b0, ID, READ_FILL, steps[0]);
        transfer(1'b1, GAIN, GAIN_NEW, steps[1]);
        transfer(1'b0, GAIN, READ_FILL, steps[2]);
        transfer(1'b1, ENTRY_ADDRESS, 32'(written), steps[3]);
        transfer(1'b0, ENTRY_ADDRESS, READ_FILL, steps[4]);
        transfer(1'b0, ID, READ_FILL, steps[5]);
        transfer(1'b0, GAIN, READ_FILL, steps[6]);
        transfer(1'b0, ENTRY_ADDRESS, READ_FILL, steps[7]);
        idle();
      end
    join

    // no reset falls after the transfers, so a refused table write must leave the entry old
    void'(judge_order("ID read after the resets", steps[0], ID_VALUE, REGISTER_CYCLES_MIN, REGISTER_CYCLES_MAX));
    gain_served = judge_order("GAIN write after the resets", steps[1], 'x, REGISTER_CYCLES_MIN,
                              REGISTER_CYCLES_MAX);
    gain_expected = gain_served ? GAIN_NEW : GAIN_RESET;
    table_served = steps[3].ended && steps[3].error === 1'b0;
    entry_expected = table_served ? 32'(written) : 32'(entry_old);
    check_table(1'b1, written);
    if (table_entry(ENTRY) !== entry_expected[15:0]) begin
      fail("table entry after the resets", $sformatf("entry %03h holds %h, before %h, written %h, write %s", ENTRY,
                                                     table_entry(ENTRY), entry_old, written, seen(steps[3])));
    end
    void'(judge_order("GAIN read after the resets", steps[2], gain_expected, REGISTER_CYCLES_MIN,
                      REGISTER_CYCLES_MAX));
    void'(judge_order("table write after the resets", steps[3], 'x, TABLE_CYCLES_MIN, TABLE_CYCLES_MAX));
    void'(judge_order("table read after the resets", steps[4], entry_expected, TABLE_CYCLES_MIN,
                      TABLE_CYCLES_MAX));
    void'(judge_order("ID read after the resets", steps[5], ID_VALUE, REGISTER_CYCLES_MIN, REGISTER_CYCLES_MAX));
    void'(judge_order("GAIN read after the resets", steps[6], gain_expected, REGISTER_CYCLES_MIN,
                      REGISTER_CYCLES_MAX));
    void'(judge_order("table read after the resets", steps[7], entry_expected, TABLE_CYCLES_MIN,
                      TABLE_CYCLES_MAX));
    if (failures > failures_before) begin
      failed_order_trials++;
    end
  endtask

  task automatic finish_run();
    foreach (failure_count[name]) begin
      $display("BENCH FAIL %s: %0d times, first in %s", name, failure_count[name], failure_first[name]);
    end
    $display("reset pulses: %0d trials with %0d pulses, %0d order trials", trials, pulses, order_trials);
    $display("reset pulses: writes %0d served, %0d with apb_pslverr, %0d of these taken by the table before rst_n fell",
             writes_served, writes_refused, table_taken);
    $display("reset pulses: next transfers %0d served, %0d with apb_pslverr", next_served, next_refused);
    if (failures == 0) begin
      $display("BENCH PASS %0d trials, %0d pulses, %0d order trials", trials, pulses, order_trials);
    end else begin
      $display("BENCH FAIL %0d failures in %0d of %0d trials and %0d of %0d order trials", failures, failed_trials,
               trials, failed_order_trials, order_trials);
      $error("%0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    idle();

    // both resets low from power-up
    order_trial(1'b1, 0, 1'b0, gap_ns(3), 4.6, 1'b0, 0);

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        run_trial(kind_t'(kind), ID_NEXT, phase, 1'b0, 0.0, 0.0);
      end
    end

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int follower = 0; follower < FOLLOWERS; follower++) begin
        for (int width = 0; width < WIDTHS; width++) begin
          for (int phase = 0; phase < PHASES; phase++) begin
            for (int fall = 0; fall < FALLS; fall++) begin
              run_trial(kind_t'(kind), follower_t'(follower), phase, 1'b1, FALL_FIRST + FALL_STEP * fall,
                        width_ns(width));
            end
          end
        end
      end
    end

    for (int assert_order = 0; assert_order < 3; assert_order++) begin
      for (int rst_first = 0; rst_first < 2; rst_first++) begin
        for (int gap = 0; gap < GAPS; gap++) begin
          for (int release_phase = 0; release_phase < RELEASE_PHASES; release_phase++) begin
            order_trial(1'b0, assert_order, rst_first[0], gap_ns(gap), 0.4 + 3.7 * release_phase,
                        release_phase[0], (gap + release_phase) % PHASES);
          end
        end
      end
    end
    finish_run();
  end

  initial begin
    #(200_000_000.0);
    fail("bench", "watchdog: the trials did not finish within 200 ms");
    finish_run();
  end

endmodule
