module doa_cordic_vec
  import doa_pkg::*;
(
  input  logic               clk,
  input  logic signed [17:0] x,
  input  logic signed [17:0] y,
  output logic signed [15:0] phase
);

  // 20 bits hold the largest magnitude that 18-bit operands reach, 305,251
  localparam int WIDTH = 20;
  localparam int STAGES = 8;

  localparam logic [15:0] ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  typedef struct packed {
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic [15:0] z;
  } state_t;

  // z only accumulates, so it is kept modulo a full turn
  function automatic state_t step(state_t s, int i);
    state_t n;
    if (!s.y[WIDTH-1]) begin
      n.x = s.x + (s.y >>> i);
      n.y = s.y - (s.x >>> i);
      n.z = s.z + ATAN[i];
    end else begin
      n.x = s.x - (s.y >>> i);
      n.y = s.y + (s.x >>> i);
      n.z = s.z - ATAN[i];
    end
    return n;
  endfunction

  // left half plane folded by a half turn
  state_t start;

  always_comb begin
    if (x[17]) begin
      start.x = -WIDTH'(x);
      start.y = -WIDTH'(y);
      start.z = 16'h8000;
    end else begin
      start.x = WIDTH'(x);
      start.y = WIDTH'(y);
      start.z = 16'h0000;
    end
  end

  // two iterations a stage
  state_t stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= step(step(start, 0), 1);
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[s] <= step(step(stage[s-1], 2 * s), 2 * s + 1);
    end
  end

  assign phase = stage[STAGES-1].z;

endmodule
