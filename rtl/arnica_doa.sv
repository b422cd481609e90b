module arnica_doa
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = GRADE_SLOT_CYCLES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         snap_valid,
  input  logic [5:0]   snap_group,
  input  logic [159:0] snap_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;
  logic pclk_presetn;

  doa_reset_sync u_reset_clk (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(clk_rst_n)
  );

  doa_reset_sync u_reset_pclk (
    .clk(pclk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .sync_reset_n(pclk_rst_n)
  );

  doa_reset_sync u_preset_pclk (
    .clk(pclk),
    .reset_n(presetn),
    .scan_mode(scan_mode),
    .sync_reset_n(pclk_presetn)
  );

  // snapshot boundary registers
  logic      snap_valid_q;
  logic [5:0] snap_group_q;
  snapshot_t snap_data_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      snap_valid_q <= 1'b0;
    end else begin
      snap_valid_q <= snap_valid;
    end
  end

  always_ff @(posedge clk) begin
    snap_group_q <= snap_group;
    snap_data_q <= snap_data;
  end

  // window
  logic [63:0] track_busy;
  logic        accept_valid;
  logic [5:0]  accept_group;
  logic        accept_first;
  logic        accept_repeat;
  logic        count_accept;
  logic        count_overrun;
  logic        count_repeat;
  logic        cov_start;
  context_t    cov_context;
  snapshot_t   cov_new;
  snapshot_t   cov_old;

  doa_window #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_window (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .snap_valid_q(snap_valid_q),
    .snap_group_q(snap_group_q),
    .snap_data_q(snap_data_q),
    .track_busy(track_busy),
    .accept_valid(accept_valid),
    .accept_group(accept_group),
    .accept_first(accept_first),
    .accept_repeat(accept_repeat),
    .count_accept(count_accept),
    .count_overrun(count_overrun),
    .count_repeat(count_repeat),
    .cov_start(cov_start),
    .cov_context(cov_context),
    .cov_new(cov_new),
    .cov_old(cov_old)
  );

  // covariance
  logic     solve_start;
  context_t solve_context;
  fb_t      solve_fb;
  r5_t      solve_r5;

  doa_covariance u_covariance (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .accept_valid(accept_valid),
    .accept_group(accept_group),
    .cov_start(cov_start),
    .cov_context(cov_context),
    .cov_new(cov_new),
    .cov_old(cov_old),
    .solve_start(solve_start),
    .solve_context(solve_context),
    .solve_fb(solve_fb),
    .solve_r5(solve_r5)
  );

  // solve
  logic [7:0] order_fraction;
  logic [lanes(SLOT_CYCLES)-1:0]      root_start;
  context_t [lanes(SLOT_CYCLES)-1:0]  root_context;
  logic [lanes(SLOT_CYCLES)-1:0][1:0] root_order;
  cq_t [lanes(SLOT_CYCLES)-1:0][2:0]  root_coef;
  logic [lanes(SLOT_CYCLES)-1:0]      root_clamp;
  logic [lanes(SLOT_CYCLES)-1:0][7:0] root_quality;
  r5_t [lanes(SLOT_CYCLES)-1:0]       root_r5;

  doa_solve #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_solve (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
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

  // track
  logic                     seed_valid;
  cq_t [2:0]                seeds;
  logic                     angle_start;
  context_t                 angle_context;
  logic                     psi_valid;
  logic signed [2:0][15:0] psi;
  logic [1:0]               psi_order;
  logic [7:0]               alpha;
  logic [7:0]               beta;

  doa_track #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_track (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .accept_valid(accept_valid),
    .accept_group(accept_group),
    .accept_first(accept_first),
    .accept_repeat(accept_repeat),
    .track_busy(track_busy),
    .seed_request(solve_start),
    .seed_context(solve_context),
    .seed_valid(seed_valid),
    .seeds(seeds),
    .update_request(angle_start),
    .update_context(angle_context),
    .psi_valid(psi_valid),
    .psi(psi),
    .psi_order(psi_order),
    .alpha(alpha),
    .beta(beta)
  );

  // root
  logic       [1:0] angle_order;
  cq_t [2:0]        angle_roots;
  logic             angle_clamp;
  logic       [7:0] angle_quality;
  r5_t              angle_r5;

  doa_root #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_root (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .root_start(root_start),
    .root_context(root_context),
    .root_order(root_order),
    .root_coef(root_coef),
    .root_clamp(root_clamp),
    .root_quality(root_quality),
    .root_r5(root_r5),
    .seeds(seeds),
    .angle_start(angle_start),
    .angle_context(angle_context),
    .angle_order(angle_order),
    .angle_roots(angle_roots),
    .angle_clamp(angle_clamp),
    .angle_quality(angle_quality),
    .angle_r5(angle_r5)
  );

  // angle
  logic [15:0]              table_end;
  logic                     tbl_request;
  logic                     tbl_write;
  logic [8:0]               tbl_address;
  logic [15:0]              tbl_write_data;
  logic                     tbl_done;
  logic [15:0]              tbl_read_data;
  logic                     result_valid;
  context_t                 result_context;
  logic [1:0]               result_order;
  logic signed [2:0][15:0] result_angles;
  logic                     result_clamp;
  logic [7:0]               result_quality;

  doa_angle #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_angle (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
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

  // result
  doa_result #(
    .SLOT_CYCLES(SLOT_CYCLES)
  ) u_result (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_context(result_context),
    .result_order(result_order),
    .result_angles(result_angles),
    .result_clamp(result_clamp),
    .result_quality(result_quality),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  // register bridge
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

  // chains are stitched in the layout
  assign scan_out = 13'd0;

endmodule
