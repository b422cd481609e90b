module doa_regs
  import doa_pkg::*;
#(
  parameter int SLOT_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bridge_request,
  input  logic [11:0] bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,
  output logic        bridge_error,
  input  logic        count_accept,
  input  logic        count_overrun,
  input  logic        count_repeat,
  output logic [7:0]  order_fraction,
  output logic [7:0]  alpha,
  output logic [7:0]  beta,
  output logic [15:0] table_end,
  output logic        tbl_request,
  output logic        tbl_write,
  output logic [8:0]  tbl_address,
  output logic [15:0] tbl_write_data,
  input  logic        tbl_done,
  input  logic [15:0] tbl_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h41444F41;

  typedef enum logic [2:0] {
    WORD_ID,
    WORD_CONFIG,
    WORD_ORDER,
    WORD_GAIN,
    WORD_TABLE_END,
    WORD_ACCEPTED,
    WORD_OVERRUN,
    WORD_REPEAT
  } word_t;

  logic        request_seen;
  logic        request_low_seen;
  logic        table_abandoned;
  logic        start;
  logic        table_access;
  logic        register_access;
  logic        register_write;
  word_t       word;
  logic [31:0] register_value;
  logic [31:0] accepted;
  logic [31:0] overrun;
  logic [31:0] repeated;
  logic        clear_accepted;
  logic        clear_overrun;
  logic        clear_repeated;

  // Every register of this half is reset by rst_n alone; presetn reaches it only as a withdrawn request, through
  // u_request. The synchronizer resets high, so that a request is served only once it has been seen low since
  // the reset: one that was raised before the reset is withdrawn by the pclk half, not served.
  doa_sync #(
    .RESET_VALUE(1'b1)
  ) u_request (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(bridge_request),
    .data_out(request_seen)
  );

  // address and data are held by the pclk half while the request is high
  assign start = request_seen & request_low_seen & ~bridge_acknowledge & ~tbl_request;
  assign table_access = bridge_address[11];
  assign register_access = bridge_address[11:5] == 7'd0;
  assign word = word_t'(bridge_address[4:2]);
  assign register_write = start & register_access & bridge_write;

  always_comb begin
    case (word)
      WORD_ID: register_value = BLOCK_ID;
      WORD_CONFIG: register_value = 32'(SLOT_CYCLES);
      WORD_ORDER: register_value = {24'd0, order_fraction};
      WORD_GAIN: register_value = {16'd0, beta, alpha};
      WORD_TABLE_END: register_value = {16'd0, table_end};
      WORD_ACCEPTED: register_value = accepted;
      WORD_OVERRUN: register_value = overrun;
      default: register_value = repeated;
    endcase
  end

  // Handshake and table requests. A request withdrawn during its table access (presetn of the pclk half)
  // marks the access abandoned: it still runs to tbl_done, so that the angle unit never holds two, and it is
  // not acknowledged, so that a request raised after the withdrawal is served by an access of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
      bridge_acknowledge <= 1'b0;
      tbl_request <= 1'b0;
      table_abandoned <= 1'b0;
    end else begin
      if (!request_seen) begin
        request_low_seen <= 1'b1;
      end
      if (start && table_access) begin
        tbl_request <= 1'b1;
      end else if (start) begin
        bridge_acknowledge <= 1'b1;
      end else if (tbl_request && tbl_done) begin
        tbl_request <= 1'b0;
        table_abandoned <= 1'b0;
        bridge_acknowledge <= request_seen & ~table_abandoned;
      end else if (bridge_acknowledge && !request_seen) begin
        bridge_acknowledge <= 1'b0;
      end
      if (tbl_request && !tbl_done && !request_seen) begin
        table_abandoned <= 1'b1;
      end
    end
  end

  // The data that the acknowledge qualifies have no reset, so that the clk domain's reset never changes them
  // while the pclk half may take them.
  always_ff @(posedge clk) begin
    if (start && !table_access) begin
      bridge_read_data <= register_access && !bridge_write ? register_value : 32'd0;
      bridge_error <= ~register_access;
    end else if (tbl_request && tbl_done) begin
      bridge_read_data <= tbl_write ? 32'd0 : {16'd0, tbl_read_data};
      bridge_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tbl_write <= bridge_write;
      tbl_address <= bridge_address[10:2];
      tbl_write_data <= bridge_write_data[15:0];
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_fraction <= ORDER_DEFAULT;
      alpha <= ALPHA_DEFAULT;
      beta <= BETA_DEFAULT;
      table_end <= TABLE_END_DEFAULT;
    end else if (register_write) begin
      case (word)
        WORD_ORDER: order_fraction <= bridge_write_data[7:0];
        WORD_GAIN: begin
          alpha <= bridge_write_data[7:0];
          beta <= bridge_write_data[15:8];
        end
        WORD_TABLE_END: table_end <= bridge_write_data[15:0];
        default: ;
      endcase
    end
  end

  // counters, a write clears and an increment in the same cycle still counts
  assign clear_accepted = register_write && word == WORD_ACCEPTED;
  assign clear_overrun = register_write && word == WORD_OVERRUN;
  assign clear_repeated = register_write && word == WORD_REPEAT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
      overrun <= '0;
      repeated <= '0;
    end else begin
      accepted <= (clear_accepted ? 32'd0 : accepted) + 32'(count_accept);
      overrun <= (clear_overrun ? 32'd0 : overrun) + 32'(count_overrun);
      repeated <= (clear_repeated ? 32'd0 : repeated) + 32'(count_repeat);
    end
  end

endmodule
