// =============================================================================
// csu_pkg.sv : sizes, field positions and packet codes
// =============================================================================
package csu_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES      = 3;
  localparam int ANGLES     = 32;
  localparam int BINS       = 128;
  localparam int CHANNELS   = 16;
  localparam int SLOTS      = (ANGLES + LANES - 1) / LANES;
  localparam int WINDOW     = BINS * SLOTS;
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS  = 16;

  // ---------------------------------------------------------------------------
  // Timing seen at the ports
  // ---------------------------------------------------------------------------
  // Edges from the trigger's sampling edge to the first ch_valid: 15 to the
  // first slot's accumulator input, SLOTS - 1 more to the bin's last slot,
  // then 10 through the hold, gain and output registers (25 + SLOTS - 1).
  localparam int TRIGGER_LATENCY = 35;
  localparam int TILE_LATENCY    = 14;

  // ---------------------------------------------------------------------------
  // Command packets
  // ---------------------------------------------------------------------------
  localparam logic [15:0] SYNC       = 16'hC5A7;
  localparam logic [7:0]  OP_STEER   = 8'h01;
  localparam logic [7:0]  OP_POLE    = 8'h02;
  localparam logic [7:0]  OP_SEED    = 8'h03;
  localparam logic [7:0]  OP_GAIN    = 8'h04;
  localparam logic [7:0]  OP_ARM     = 8'h05;

  // ---------------------------------------------------------------------------
  // Noise
  // ---------------------------------------------------------------------------
  localparam logic [63:0] SEED_BASE  = 64'h9E3779B97F4A7C15;
  localparam int          NOISE_MEAN = 8190;

endpackage
