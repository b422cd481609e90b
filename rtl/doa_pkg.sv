// slot length of the grade being built; the speed grade arnica_doa_s16 defines it as 16
`ifndef DOA_SLOT_CYCLES
`define DOA_SLOT_CYCLES 24
`endif

package doa_pkg;

  localparam int GRADE_SLOT_CYCLES = `DOA_SLOT_CYCLES;

  // number formats
  localparam int SAMPLE_W = 16;
  localparam int SUM_W = 32;
  localparam int FB_W = 18;
  localparam int Q_W = 18;
  localparam int Q_FRAC = 13;
  localparam int R5_W = 16;
  localparam int PHASE_W = 16;
  localparam int ANGLE_W = 16;

  // pipeline edges, counted from the edge that samples snap_valid
  localparam int EDGE_WINDOW = 1;
  localparam int EDGE_COV = 4;
  localparam int EDGE_SOLVE = 16;
  localparam int EDGE_ROOT = 40;
  localparam int EDGE_ANGLE = 62;
  localparam int EDGE_DONE = 86;
  localparam int EDGE_RESULT = 89;

  // Solve and root engines pair up in lanes, one lane for each solve engine, so that solve engine k always
  // hands over to root engine k. With more than one lane the root engines are collected through a register of
  // their own, and the cycle it takes comes out of the result unit's padding.
  function automatic int lanes(int slot_cycles);
    return (EDGE_ROOT - EDGE_SOLVE + slot_cycles - 1) / slot_cycles;
  endfunction

  function automatic int collect_cycles(int slot_cycles);
    return lanes(slot_cycles) > 1 ? 1 : 0;
  endfunction

  // track memory port cycles; the update reuses the words read for the seeds
  localparam int EDGE_SEED_READ = 24;
  localparam int EDGE_UPDATE_READ = 64;
  localparam int EDGE_TRACK_WRITE = 76;

  // solve and root constants
  localparam int PIVOT_FLOOR = 32;
  localparam int STEP_FLOOR = 131072;
  localparam int SEED_SEPARATION = 2048;
  localparam logic signed [15:0] EMPTY_SEED0 = 16'sd3641;
  localparam logic signed [15:0] EMPTY_SEED1 = 16'sd25486;
  localparam logic signed [15:0] EMPTY_SEED2 = -16'sd20025;
  localparam logic signed [15:0] SEED_OFFSET = 16'sd21845;

  // register defaults
  localparam logic [7:0] ORDER_DEFAULT = 8'd16;
  localparam logic [7:0] ALPHA_DEFAULT = 8'd128;
  localparam logic [7:0] BETA_DEFAULT = 8'd32;
  localparam logic [15:0] TABLE_END_DEFAULT = 16'h5A00;

  typedef struct packed {
    logic signed [SAMPLE_W-1:0] q;
    logic signed [SAMPLE_W-1:0] i;
  } sample_t;

  // row 5 at index 4
  typedef sample_t [4:0] snapshot_t;

  typedef struct packed {
    logic signed [Q_W-1:0] im;
    logic signed [Q_W-1:0] re;
  } cq_t;

  typedef struct packed {
    logic signed [R5_W-1:0] im;
    logic signed [R5_W-1:0] re;
  } cr5_t;

  // per-snapshot context that travels with the data
  typedef struct packed {
    logic [5:0] group;
    logic first;
    logic full;
    logic repeated;
  } context_t;

  // forward-backward averaged matrix, block normalised
  typedef struct packed {
    logic signed [FB_W-1:0] a;
    logic signed [FB_W-1:0] b;
    cq_t c;
    cq_t d;
    cq_t e;
    cq_t f;
  } fb_t;

  // row 5 against rows 1, 2 and 3, normalised
  typedef struct packed {
    cr5_t r53;
    cr5_t r52;
    cr5_t r51;
  } r5_t;

  // one track word
  typedef struct packed {
    logic valid;
    logic signed [15:0] rate;
    logic signed [15:0] psi;
  } track_t;

endpackage
