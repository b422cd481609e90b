module doa_cordic_rot
  import doa_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] phase,
  output logic signed [17:0] x,
  output logic signed [17:0] y
);

  localparam int WIDTH = 18;
  localparam int STAGES = 8;

  // 4975 is 8192 divided by the gain of the sixteen iterations
  localparam logic signed [WIDTH-1:0] START_X = 18'sd4975;

  localparam logic signed [16:0] ATAN [16] = '{
    17'sd8192, 17'sd4836, 17'sd2555, 17'sd1297, 17'sd651, 17'sd326, 17'sd163, 17'sd81,
    17'sd41, 17'sd20, 17'sd10, 17'sd5, 17'sd3, 17'sd1, 17'sd1, 17'sd0
  };

  typedef struct packed {
    logic flip;
    logic signed [WIDTH-1:0] x;
    logic signed [WIDTH-1:0] y;
    logic signed [16:0] z;
  } state_t;

  function automatic state_t step(state_t s, int i);
    state_t n;
    n.flip = s.flip;
    if (!s.z[16]) begin
      n.x = s.x - (s.y >>> i);
      n.y = s.y + (s.x >>> i);
      n.z = s.z - ATAN[i];
    end else begin
      n.x = s.x + (s.y >>> i);
      n.y = s.y - (s.x >>> i);
      n.z = s.z + ATAN[i];
    end
    return n;
  endfunction

  // fold into the right half plane
  logic signed [16:0] turn;
  state_t start;

  assign turn = 17'(phase);

  always_comb begin
    start.x = START_X;
    start.y = '0;
    if (turn > 17'sd16384) begin
      start.z = turn - 17'sd32768;
      start.flip = 1'b1;
    end else if (turn < -17'sd16384) begin
      start.z = turn + 17'sd32768;
      start.flip = 1'b1;
    end else begin
      start.z = turn;
      start.flip = 1'b0;
    end
  end

  // two iterations a stage
  state_t stage [STAGES-1];
  state_t last;

  always_ff @(posedge clk) begin
    stage[0] <= step(step(start, 0), 1);
  end

  for (genvar s = 1; s < STAGES - 1; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[s] <= step(step(stage[s-1], 2 * s), 2 * s + 1);
    end
  end

  // last stage unfolds
  assign last = step(step(stage[STAGES-2], 14), 15);

  always_ff @(posedge clk) begin
    if (last.flip) begin
      x <= -last.x;
      y <= -last.y;
    end else begin
      x <= last.x;
      y <= last.y;
    end
  end

endmodule
