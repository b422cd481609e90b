module doa_window
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        snap_valid_q,
  input  logic [5:0]  snap_group_q,
  input  snapshot_t   snap_data_q,
  input  logic [63:0] track_busy,
  output logic        accept_valid,
  output logic [5:0]  accept_group,
  output logic        accept_first,
  output logic        accept_repeat,
  output logic        count_accept,
  output logic        count_overrun,
  output logic        count_repeat,
  output logic        cov_start,
  output context_t    cov_context,
  output snapshot_t   cov_new,
  output snapshot_t   cov_old
);

  localparam logic [4:0] HOLDOFF = 5'(SLOT_CYCLES - 1);

  // acceptance
  logic [4:0] holdoff;
  logic       accept;

  assign accept = snap_valid_q & (holdoff == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 5'd0;
    end else if (accept) begin
      holdoff <= HOLDOFF;
    end else if (holdoff != 5'd0) begin
      holdoff <= holdoff - 5'd1;
    end
  end

  // group state lookup
  // the fill count equals the write slot until the slot wraps, so each
  // group keeps only a full flag beside its slot
  logic [63:0]      group_valid;
  logic [63:0]      group_full;
  logic [63:0][2:0] group_slot;
  logic             valid_now;
  logic             full_now;
  logic [2:0]       slot_now;
  logic             busy_now;

  assign valid_now = group_valid[snap_group_q];
  assign full_now = group_full[snap_group_q];
  assign slot_now = group_slot[snap_group_q];
  assign busy_now = track_busy[snap_group_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_full <= '0;
      group_slot <= '0;
    end else if (accept) begin
      group_valid[snap_group_q] <= 1'b1;
      group_full[snap_group_q] <= full_now | (slot_now == 3'd7);
      group_slot[snap_group_q] <= slot_now + 3'd1;
    end
  end

  // pulses at E+1
  logic start_e2;
  logic start_e3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      count_accept <= 1'b0;
      count_overrun <= 1'b0;
      count_repeat <= 1'b0;
      start_e2 <= 1'b0;
      start_e3 <= 1'b0;
      cov_start <= 1'b0;
    end else begin
      accept_valid <= accept;
      count_accept <= accept;
      count_overrun <= snap_valid_q & ~accept;
      count_repeat <= accept & busy_now;
      start_e2 <= accept_valid;
      start_e3 <= start_e2;
      cov_start <= start_e3;
    end
  end

  // snapshot held from acceptance
  logic       gated_clock;
  context_t   context_q;
  logic [2:0] slot_q;
  logic       old_empty;

  doa_clock_gate u_clock_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // cov_new and cov_context stay here until the next acceptance, which
  // comes at least 12 edges later and so after the last product cycle
  always_ff @(posedge gated_clock) begin
    cov_new <= snap_data_q;
    context_q.group <= snap_group_q;
    context_q.first <= ~valid_now;
    context_q.full <= full_now | (slot_now == 3'd7);
    context_q.repeated <= busy_now;
    slot_q <= slot_now;
    old_empty <= ~full_now;
  end

  assign accept_group = context_q.group;
  assign accept_first = context_q.first;
  assign accept_repeat = context_q.repeated;
  assign cov_context = context_q;

  // snapshot memories
  // the oldest snapshot is read in the acceptance cycle and the new one is
  // written to the same address in the next, so the macro samples the read
  // at E+2 and the write at E+3
  logic        snap_request;
  logic [8:0]  snap_address;
  logic [63:0] old_rows12;
  logic [63:0] old_rows34;
  logic [63:0] old_row5;

  assign snap_request = accept | accept_valid;
  assign snap_address = accept_valid ? {context_q.group, slot_q} : {snap_group_q, slot_now};

  doa_sram_snap u_snap0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(snap_request),
    .write(accept_valid),
    .address(snap_address),
    .write_data({cov_new[1], cov_new[0]}),
    .read_data(old_rows12)
  );

  doa_sram_snap u_snap1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(snap_request),
    .write(accept_valid),
    .address(snap_address),
    .write_data({cov_new[3], cov_new[2]}),
    .read_data(old_rows34)
  );

  doa_sram_snap u_snap2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(snap_request),
    .write(accept_valid),
    .address(snap_address),
    .write_data({32'd0, cov_new[4]}),
    .read_data(old_row5)
  );

  // oldest snapshot, zero until the window has wrapped
  assign cov_old = old_empty ? '0 : {old_row5[31:0], old_rows34, old_rows12};

endmodule
