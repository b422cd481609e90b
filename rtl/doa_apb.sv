module doa_apb
  import doa_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn_sync_n,
  input  logic        clock_domain_reset,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        bridge_request,
  output logic [11:0] bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error
);

  logic       acknowledge_seen;
  logic       domain_reset_seen;
  logic       waiting;
  logic       start;
  logic       finish;
  logic       fail;
  logic [1:0] request_release;
  logic       request_reset_n;

  // The transfer state is reset by presetn alone. The clk domain's reset reaches it only through u_domain_reset
  // and, as a fallen acknowledge, through u_acknowledge, so it acts at pclk edges only.
  doa_sync u_acknowledge (
    .clk(pclk),
    .rst_n(presetn_sync_n),
    .data_in(bridge_acknowledge),
    .data_out(acknowledge_seen)
  );

  // clock_domain_reset rises at any time, so it is synchronized again before it steers the state. This
  // synchronizer has no reset, so that it sees every fall of rst_n, also one that presetn overlaps.
  doa_sync u_domain_reset (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in(clock_domain_reset),
    .data_out(domain_reset_seen)
  );

  // The request is cleared at once by rst_n and held low until two pclk edges after the clk domain's reset
  // synchronizer releases. By then domain_reset_seen is high, so a transfer taken since rst_n fell has raised no
  // request and ends through fail, and the clk half never serves a request that this half fails.
  always_ff @(posedge pclk or posedge clock_domain_reset) begin
    if (clock_domain_reset) begin
      request_release <= 2'b00;
    end else begin
      request_release <= {request_release[0], 1'b1};
    end
  end

  // scan_mode keeps the request's reset on presetn alone while the chains shift
  assign request_reset_n = presetn_sync_n & (request_release[1] | scan_mode);

  assign start = apb_psel & ~apb_pready & ~waiting & ~acknowledge_seen & ~domain_reset_seen;
  assign finish = waiting & acknowledge_seen;
  assign fail = apb_psel & apb_penable & ~apb_pready & domain_reset_seen;

  // transfer state
  always_ff @(posedge pclk or negedge presetn_sync_n) begin
    if (!presetn_sync_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (fail) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (finish) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= bridge_error;
        apb_prdata <= bridge_read_data;
      end else if (start) begin
        waiting <= 1'b1;
      end
    end
  end

  // request, withdrawn while the clk domain is in reset
  always_ff @(posedge pclk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      bridge_request <= 1'b0;
    end else if (domain_reset_seen) begin
      bridge_request <= 1'b0;
    end else if (start) begin
      bridge_request <= 1'b1;
    end else if (acknowledge_seen) begin
      bridge_request <= 1'b0;
    end
  end

  // held from the request until the next one
  always_ff @(posedge pclk) begin
    if (start) begin
      bridge_address <= apb_paddr;
      bridge_write <= apb_pwrite;
      bridge_write_data <= apb_pwdata;
    end
  end

endmodule
