// =============================================================================
// csu_tile.sv : channel tile, steering multiply-accumulate and gain
// =============================================================================
module csu_tile
  import csu_pkg::*;
(
  // clock and reset
  input  logic                   clk,         // compute clock
  input  logic                   rst_n,       // synchronous reset, active low
  // patch stream
  input  logic [LANES*32-1:0]    x_data,      // patch state per lane, I upper
  input  logic [LANES*32-1:0]    a_data,      // steering coefficient per lane, I upper
  input  logic                   mac_valid,   // slot carries one patch per lane
  input  logic                   mac_first,   // first slot of a range bin
  input  logic                   mac_last,    // last slot of a range bin
  // gain configuration
  input  logic                   gain_we,     // load the gain register
  input  logic [37:0]            gain_data,   // shift 37:32, gain I 31:16, gain Q 15:0
  // channel sample
  output logic [31:0]            ch_data,     // sample, I at 31:16, Q at 15:0
  output logic                   ch_valid,    // sample valid, one cycle
  // scan
  input  logic                   scan_en,     // scan shift enable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0] scan_in,     // scan chain inputs, stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out     // scan chain outputs, stitched after synthesis
);

  // ===========================================================================
  // Widths
  // ===========================================================================
  localparam int SAMPLE_W   = 16;
  localparam int PARTIAL_W  = 2 * SAMPLE_W;
  localparam int PRODUCT_W  = PARTIAL_W + 1;
  localparam int LANE_SUM_W = PRODUCT_W + $clog2(LANES);
  localparam int ACC_W      = 40;
  localparam int SHIFT_W    = 6;

  // Input, partial, product, lane sum, accumulator and hold registers come
  // before the gain phases; the last phase loads the output register.
  localparam int GAIN_PHASES = TILE_LATENCY - 6;

  // copies of the subtract strobe, fifteen sum bits each
  localparam int SUBTRACT_COPIES = 4;

  // ===========================================================================
  // Clock gates
  // ===========================================================================
  logic clk_front;
  logic clk_hold;
  logic clk_gain;
  logic clk_out;
  logic clk_config;

  logic in_valid;
  logic in_last;
  logic partial_valid;
  logic partial_last;
  logic product_valid;
  logic product_last;
  logic sum_valid;
  logic sum_last;
  logic acc_last;
  logic [GAIN_PHASES-1:0] gain_phase;

  logic front_enable;
  logic hold_enable;
  logic gain_enable;
  logic out_enable;
  logic config_enable;

  // Each gate takes its own group straight from clk, so that every register
  // sits one gate below the tile's clock pin. The enables include the reset
  // because every reset in the tile is synchronous. The operand registers
  // stay open a cycle ahead of each of the four issues.
  assign front_enable  = ~rst_n | mac_valid | in_valid | partial_valid | product_valid | sum_valid;
  assign hold_enable   = ~rst_n | acc_last | (|gain_phase[2:0]);
  assign gain_enable   = ~rst_n | (|gain_phase[6:0]);
  assign out_enable    = ~rst_n | gain_phase[GAIN_PHASES-1];
  assign config_enable = ~rst_n | gain_we;

  csu_clock_gate u_gate_front (
    .clk       (clk),
    .enable    (front_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_front)
  );

  csu_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_hold)
  );

  csu_clock_gate u_gate_gain (
    .clk       (clk),
    .enable    (gain_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gain)
  );

  csu_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (out_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_out)
  );

  csu_clock_gate u_gate_config (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_config)
  );

  // ===========================================================================
  // Control
  // ===========================================================================
  // slot strobes, qualified by mac_valid
  always_ff @(posedge clk) begin : strobe_pipe
    if (!rst_n) begin
      in_valid      <= 1'b0;
      in_last       <= 1'b0;
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      sum_valid     <= 1'b0;
      sum_last      <= 1'b0;
      acc_last      <= 1'b0;
    end else begin
      in_valid      <= mac_valid;
      in_last       <= mac_valid & mac_last;
      partial_valid <= in_valid;
      partial_last  <= in_last;
      product_valid <= partial_valid;
      product_last  <= partial_last;
      sum_valid     <= product_valid;
      sum_last      <= product_last;
      acc_last      <= sum_last;
    end
  end

  // gain issue phases and sample valid
  always_ff @(posedge clk) begin : gain_sequence
    if (!rst_n) begin
      gain_phase <= '0;
      ch_valid   <= 1'b0;
    end else begin
      gain_phase <= {gain_phase[GAIN_PHASES-2:0], acc_last};
      ch_valid   <= gain_phase[GAIN_PHASES-1];
    end
  end

  // ===========================================================================
  // Gain register
  // ===========================================================================
  logic [SHIFT_W-1:0]  gain_shift;
  logic [SAMPLE_W-1:0] gain_i;
  logic [SAMPLE_W-1:0] gain_q;

  // gain load
  always_ff @(posedge clk_config) begin : gain_register
    if (!rst_n) begin
      gain_shift <= '0;
      gain_i     <= '0;
      gain_q     <= '0;
    end else begin
      gain_shift <= gain_data[37:32];
      gain_i     <= gain_data[31:16];
      gain_q     <= gain_data[15:0];
    end
  end

  // ===========================================================================
  // Input registers
  // ===========================================================================
  logic [LANES*32-1:0] x_in;
  logic [LANES*32-1:0] a_in;
  logic [LANES*32-1:0] x_cross;
  logic [LANES*32-1:0] a_cross;
  logic                in_first;

  // An empty slot loads a zero patch, so that it adds nothing to the sum.
  // The cross products take their own copies, so that no operand is shared
  // between two multipliers.
  always_ff @(posedge clk_front) begin : input_register
    x_in     <= mac_valid ? x_data : '0;
    a_in     <= a_data;
    x_cross  <= mac_valid ? x_data : '0;
    a_cross  <= a_data;
    in_first <= mac_valid & mac_first;
  end

  // ===========================================================================
  // Complex multiply, one per lane
  // ===========================================================================
  logic [LANES-1:0][PARTIAL_W-1:0] partial_ii;
  logic [LANES-1:0][PARTIAL_W-1:0] partial_qq;
  logic [LANES-1:0][PARTIAL_W-1:0] partial_iq;
  logic [LANES-1:0][PARTIAL_W-1:0] partial_qi;
  logic [LANES-1:0][PRODUCT_W-1:0] product_i;
  logic [LANES-1:0][PRODUCT_W-1:0] product_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic signed [SAMPLE_W-1:0] x_i;
    logic signed [SAMPLE_W-1:0] x_q;
    logic signed [SAMPLE_W-1:0] a_i;
    logic signed [SAMPLE_W-1:0] a_q;
    logic signed [SAMPLE_W-1:0] x_cross_i;
    logic signed [SAMPLE_W-1:0] x_cross_q;
    logic signed [SAMPLE_W-1:0] a_cross_i;
    logic signed [SAMPLE_W-1:0] a_cross_q;

    assign x_i = x_in[32*lane+16 +: 16];
    assign x_q = x_in[32*lane    +: 16];
    assign a_i = a_in[32*lane+16 +: 16];
    assign a_q = a_in[32*lane    +: 16];
    assign x_cross_i = x_cross[32*lane+16 +: 16];
    assign x_cross_q = x_cross[32*lane    +: 16];
    assign a_cross_i = a_cross[32*lane+16 +: 16];
    assign a_cross_q = a_cross[32*lane    +: 16];

    // four real products
    always_ff @(posedge clk_front) begin : partial_register
      partial_ii[lane] <= a_i * x_i;
      partial_qq[lane] <= a_q * x_q;
      partial_iq[lane] <= a_cross_i * x_cross_q;
      partial_qi[lane] <= a_cross_q * x_cross_i;
    end

    // exact complex product
    always_ff @(posedge clk_front) begin : product_register
      product_i[lane] <= PRODUCT_W'($signed(partial_ii[lane])) - PRODUCT_W'($signed(partial_qq[lane]));
      product_q[lane] <= PRODUCT_W'($signed(partial_iq[lane])) + PRODUCT_W'($signed(partial_qi[lane]));
    end
  end

  logic partial_first;
  logic product_first;
  logic sum_first;

  // first-slot strobe beside the data
  always_ff @(posedge clk_front) begin : first_pipe
    partial_first <= in_first;
    product_first <= partial_first;
    sum_first     <= product_first;
  end

  // ===========================================================================
  // Lane sum and accumulator
  // ===========================================================================
  logic [LANE_SUM_W-1:0] lane_total_i;
  logic [LANE_SUM_W-1:0] lane_total_q;
  logic [LANE_SUM_W-1:0] lane_sum_i;
  logic [LANE_SUM_W-1:0] lane_sum_q;
  logic [ACC_W-1:0]      acc_i;
  logic [ACC_W-1:0]      acc_q;
  logic [ACC_W-1:0]      addend_i;
  logic [ACC_W-1:0]      addend_q;

  // sum over lanes
  always_comb begin : lane_total
    lane_total_i = '0;
    lane_total_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total_i = lane_total_i + LANE_SUM_W'($signed(product_i[lane]));
      lane_total_q = lane_total_q + LANE_SUM_W'($signed(product_q[lane]));
    end
  end

  // lane sum register
  always_ff @(posedge clk_front) begin : lane_sum_register
    lane_sum_i <= lane_total_i;
    lane_sum_q <= lane_total_q;
  end

  assign addend_i = ACC_W'($signed(lane_sum_i));
  assign addend_q = ACC_W'($signed(lane_sum_q));

  // single-cycle accumulate loop
  always_ff @(posedge clk_front) begin : accumulator
    if (sum_first) begin
      acc_i <= addend_i;
      acc_q <= addend_q;
    end else begin
      acc_i <= acc_i + addend_i;
      acc_q <= acc_q + addend_q;
    end
  end

  // ===========================================================================
  // Hold and gain operand registers
  // ===========================================================================
  logic [ACC_W-1:0]    hold_i;
  logic [ACC_W-1:0]    hold_q;
  logic                next_gain_q;
  logic [SAMPLE_W-1:0] operand_gain_low;
  logic [SAMPLE_W-1:0] operand_gain_high;

  // Issue order yI*gI, yQ*gQ, yI*gQ, yQ*gI
  assign next_gain_q = gain_phase[0] | gain_phase[1];

  // The bin sum loads at its last slot. The pair then swaps after each of
  // the first three issues, so that hold_i holds the y operand of the issue
  // in progress: yI, yQ, yI, yQ.
  always_ff @(posedge clk_hold) begin : hold_register
    if (acc_last) begin
      hold_i <= acc_i;
      hold_q <= acc_q;
    end else begin
      hold_i <= hold_q;
      hold_q <= hold_i;
    end
  end

  // The gain register holds still from a bin's mac_last to its ch_valid, so
  // the gain of each issue is chosen a cycle ahead. Each half of the
  // multiplier has its own copy.
  always_ff @(posedge clk_hold) begin : gain_operand_register
    if (next_gain_q) begin
      operand_gain_low  <= gain_q;
      operand_gain_high <= gain_q;
    end else begin
      operand_gain_low  <= gain_i;
      operand_gain_high <= gain_i;
    end
  end

  // ===========================================================================
  // Gain, round and saturate
  // ===========================================================================
  logic [SAMPLE_W-1:0] sample_i;
  logic [SAMPLE_W-1:0] sample_q;

  logic [SUBTRACT_COPIES-1:0] subtract;
  logic                       keep_i;

  // I result kept at phase 5
  assign keep_i = gain_phase[5];

  // subtract copies, loaded a cycle ahead
  always_ff @(posedge clk) begin : subtract_register
    if (!rst_n) begin
      subtract <= '0;
    end else begin
      subtract <= {SUBTRACT_COPIES{gain_phase[2]}};
    end
  end

  csu_tile_gain #(
    .SUBTRACT_COPIES (SUBTRACT_COPIES)
  ) u_gain (
    .clk_gain          (clk_gain),
    .operand_y         (hold_i),
    .operand_gain_low  (operand_gain_low),
    .operand_gain_high (operand_gain_high),
    .gain_shift        (gain_shift),
    .subtract          (subtract),
    .keep_i            (keep_i),
    .sample_i          (sample_i),
    .sample_q          (sample_q)
  );

  // ===========================================================================
  // Outputs
  // ===========================================================================
  // channel sample register
  always_ff @(posedge clk_out) begin : output_register
    if (!rst_n) begin
      ch_data <= '0;
    end else begin
      ch_data <= {sample_i, sample_q};
    end
  end

  assign scan_out = '0;

endmodule
