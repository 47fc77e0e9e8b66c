// =============================================================================
// csu_top.sv : clutter synthesizer spine, registers and integration
// =============================================================================
module csu_top
  import csu_pkg::*;
(
  // clocks and reset
  input  logic                    clk,        // compute clock, northeast corner
  input  logic                    fclk,       // fabric clock, command stream
  input  logic                    rst_n,      // reset pin, asynchronous, active low
  // command stream (fclk)
  input  logic                    cmd_valid,  // command word valid
  output logic                    cmd_ready,  // command word accepted with valid
  input  logic [63:0]             cmd_data,   // command word
  // trigger
  input  logic                    trig,       // pulse trigger, rising edge taken
  // channel outputs
  output logic [CHANNELS*32-1:0]  ch_data,    // channel k at 32k+31:32k, I upper
  output logic [CHANNELS-1:0]     ch_valid,   // channel k sample valid, one cycle
  // scan
  input  logic                    scan_en,    // scan shift enable
  input  logic [TOP_CHAINS-1:0]   scan_in,    // scan chain inputs
  output logic [TOP_CHAINS-1:0]   scan_out    // scan chain outputs
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int SLOT_BITS   = $clog2(SLOTS);
  localparam int QUARTERS    = 4;
  localparam int QUARTER_W   = CHANNELS / QUARTERS;
  localparam int X_W         = LANES * 32;
  localparam int STEER_BANKS = 4;
  localparam int SRAM_GROUPS = 2;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // resets
  logic                       rst_clk_n;
  logic                       rst_cmd_n;
  logic                       rst_fclk_n;

  // command FIFO to parser
  logic                       fifo_valid;
  logic                       fifo_ready;
  logic [63:0]                fifo_data;
  logic                       fifo_flush;

  // parser to sequencer and tables
  logic                       cfg_req;
  logic                       cfg_grant;
  logic                       arm_we;
  logic [15:0]                arm_count;
  logic                       arm_clear;
  logic                       steer_we;
  logic [9:0]                 steer_index;
  logic [127:0]               steer_wdata;
  logic                       pole_we;
  logic [4:0]                 pole_angle;
  logic [23:0]                pole_data;
  logic [LANES-1:0]           seed_we;
  logic [63:0]                seed_data;
  logic [CHANNELS-1:0]        gain_we;
  logic [37:0]                gain_data;

  // trigger
  logic                       trig_capture;
  logic                       trig_history;
  logic                       trig_retime;

  // sequencer
  logic                       issue_valid;
  logic [6:0]                 issue_bin;
  logic [SLOT_BITS-1:0]       issue_slot;
  logic                       issue_clear;
  logic                       issue_busy;

  // lanes and tables
  logic [LANES*5-1:0]         pole_read_angle;
  logic [LANES*24-1:0]        pole_read_data;
  logic [X_W-1:0]             lane_x;
  logic [4*128-1:0]           steer_bank_data [LANES];

  // steering write port: spine centre, then beside each SRAM group
  logic                       clk_steer_centre;
  logic                       steer_centre_enable;
  logic                       steer_centre_we;
  logic [9:0]                 steer_centre_index;
  logic [127:0]               steer_centre_data;
  logic [STEER_BANKS-1:0]     steer_bank_we;
  logic [STEER_BANKS*8-1:0]   steer_bank_address;
  logic [STEER_BANKS*128-1:0] steer_bank_wdata;

  // slot pipeline, edges 3 to 7
  logic                       clk_spine;
  logic                       spine_enable;
  logic                       pipe_valid [3:7];
  logic                       pipe_first [3:7];
  logic                       pipe_last  [3:7];
  logic [2:0]                 pipe_group [3:7];
  logic [SLOT_BITS-1:0]       pipe_slot  [3:7];

  // broadcast, spine centre (edge 8)
  logic [X_W-1:0]             bc_centre_x;
  logic                       bc_centre_valid;
  logic                       bc_centre_first;
  logic                       bc_centre_last;

  // broadcast, quarter points (edge 9): north-west, north-east, south-west, south-east
  logic [X_W-1:0]             bc_quarter_x     [QUARTERS];
  logic                       bc_quarter_valid [QUARTERS];
  logic                       bc_quarter_first [QUARTERS];
  logic                       bc_quarter_last  [QUARTERS];

  // broadcast, beside each tile (edge 10)
  logic [X_W-1:0]             bc_tile_x        [CHANNELS];
  logic [X_W-1:0]             bc_tile_a        [CHANNELS];
  logic                       bc_tile_valid    [CHANNELS];
  logic                       bc_tile_first    [CHANNELS];
  logic                       bc_tile_last     [CHANNELS];

  // tile reset pipeline
  logic                       rst_centre_n;
  logic                       rst_quarter_n    [QUARTERS];
  logic                       rst_tile_n       [CHANNELS];
  logic                       rst_output_n     [CHANNELS];

  // gain pipeline
  logic                       clk_gain;
  logic                       gain_enable;
  logic [CHANNELS-1:0]        gain_spine_we;
  logic [37:0]                gain_spine_data;
  logic [CHANNELS-1:0]        gain_tile_we;
  logic [37:0]                gain_tile_data   [CHANNELS];

  // tile outputs and block output registers
  logic [31:0]                tile_data        [CHANNELS];
  logic                       tile_valid       [CHANNELS];
  logic [TILE_CHAINS-1:0]     tile_scan_in     [CHANNELS];
  logic [TILE_CHAINS-1:0]     tile_scan_out    [CHANNELS];
  logic [31:0]                out_data         [CHANNELS];
  logic                       out_valid        [CHANNELS];

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================
  csu_reset_sync u_reset_sync_clk (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (rst_clk_n)
  );

  // The command port's two sides enter reset from the pin at once, clock
  // running or not, so that a reset seen by one domain alone still holds
  // the other side of the port until its own clock has run it out of reset.
  csu_reset_sync_async u_reset_async_cmd (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (rst_cmd_n)
  );

  csu_reset_sync_async u_reset_async_fclk (
    .clk        (fclk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (rst_fclk_n)
  );

  // ===========================================================================
  // Command FIFO and parser (west end)
  // ===========================================================================
  csu_cmd_fifo u_cmd_fifo (
    .fclk      (fclk),
    .rst_pin_n (rst_n),
    .frst_n    (rst_fclk_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .clk       (clk),
    .rst_n     (rst_cmd_n),
    .rd_valid  (fifo_valid),
    .rd_ready  (fifo_ready),
    .rd_data   (fifo_data),
    .rd_flush  (fifo_flush),
    .scan_en   (scan_en)
  );

  csu_cmd_parse u_cmd_parse (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .rd_valid    (fifo_valid),
    .rd_ready    (fifo_ready),
    .rd_data     (fifo_data),
    .rd_flush    (fifo_flush),
    .cfg_req     (cfg_req),
    .cfg_grant   (cfg_grant),
    .arm_we      (arm_we),
    .arm_count   (arm_count),
    .arm_clear   (arm_clear),
    .steer_we    (steer_we),
    .steer_index (steer_index),
    .steer_wdata (steer_wdata),
    .pole_we     (pole_we),
    .pole_angle  (pole_angle),
    .pole_data   (pole_data),
    .seed_we     (seed_we),
    .seed_data   (seed_data),
    .gain_we     (gain_we),
    .gain_data   (gain_data)
  );

  // ===========================================================================
  // Trigger input registers
  // ===========================================================================

  // capture at the west edge (edge 0)
  always_ff @(posedge clk) begin : trigger_capture
    if (!rst_clk_n) begin
      trig_capture <= 1'b0;
    end else begin
      trig_capture <= trig;
    end
  end

  // Capture register of the edge before. It has no reset, as the spare flop
  // that holds it has none, and in reset it takes the cleared capture
  // register: trig held high through a reset is a rising edge at the first
  // edge after it, which the disarmed sequencer ignores.
  always_ff @(posedge clk) begin : trigger_history
    trig_history <= trig_capture;
  end

  // retime at the spine centre (edge 1), rising edges only
  always_ff @(posedge clk) begin : trigger_retime
    if (!rst_clk_n) begin
      trig_retime <= 1'b0;
    end else begin
      trig_retime <= trig_capture & ~trig_history;
    end
  end

  // ===========================================================================
  // Sequencer (slot registers at edge 2)
  // ===========================================================================
  csu_seq u_seq (
    .clk         (clk),
    .rst_n       (rst_clk_n),
    .scan_en     (scan_en),
    .trig_in     (trig_retime),
    .cfg_req     (cfg_req),
    .cfg_grant   (cfg_grant),
    .arm_we      (arm_we),
    .arm_count   (arm_count),
    .arm_clear   (arm_clear),
    .issue_valid (issue_valid),
    .issue_bin   (issue_bin),
    .issue_slot  (issue_slot),
    .issue_clear (issue_clear),
    .issue_busy  (issue_busy)
  );

  // ===========================================================================
  // Patch generator: pole table, lanes and steering copies
  // ===========================================================================
  csu_pole_table u_pole_table (
    .clk        (clk),
    .rst_n      (rst_clk_n),
    .scan_en    (scan_en),
    .pole_we    (pole_we),
    .pole_angle (pole_angle),
    .pole_data  (pole_data),
    .read_angle (pole_read_angle),
    .read_pole  (pole_read_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    csu_lane #(
      .LANE (l)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_clk_n),
      .scan_en     (scan_en),
      .issue_valid (issue_valid),
      .issue_bin   (issue_bin),
      .issue_slot  (issue_slot),
      .issue_clear (issue_clear),
      .seed_we     (seed_we[l]),
      .seed_data   (seed_data),
      .pole_angle  (pole_read_angle[5*l +: 5]),
      .pole        (pole_read_data[24*l +: 24]),
      .x_out       (lane_x[32*l +: 32])
    );

    csu_steer #(
      .LANE (l)
    ) u_steer (
      .clk           (clk),
      .rst_n         (rst_clk_n),
      .read_valid    (pipe_valid[7]),
      .read_group    (pipe_group[7]),
      .read_slot     (pipe_slot[7]),
      .write_we      (steer_bank_we),
      .write_address (steer_bank_address),
      .write_data    (steer_bank_wdata),
      .bank_data     (steer_bank_data[l])
    );

  end

  // ===========================================================================
  // Steering write port
  // ===========================================================================

  // A word whose steer_we rises at edge P reaches its bank at edge P + 3
  // instead of P + 1, through the spine centre and a register beside its SRAM
  // group. The parser writes only while granted, after the last window has
  // drained, so no read is in flight. The next read belongs to a window whose
  // trigger is taken only after an ARM packet has been granted and cfg_req
  // has fallen, after the last steer_we: its issue registers load at edge
  // P + 1 at the earliest and the banks read seven edges later (edge 2 to
  // edge 9 of the window), at P + 8 or later.
  assign steer_centre_enable = ~rst_clk_n | steer_we;

  csu_clock_gate u_steer_centre_gate (
    .clk       (clk),
    .enable    (steer_centre_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_steer_centre)
  );

  // spine centre, write enable
  always_ff @(posedge clk) begin : steer_centre_valid
    if (!rst_clk_n) begin
      steer_centre_we <= 1'b0;
    end else begin
      steer_centre_we <= steer_we;
    end
  end

  // spine centre, index and word
  always_ff @(posedge clk_steer_centre) begin : steer_centre_word
    steer_centre_index <= steer_index;
    steer_centre_data  <= steer_wdata;
  end

  // bank write enables, one per bank, shared by every lane's copy
  always_ff @(posedge clk) begin : steer_bank_valid
    if (!rst_clk_n) begin
      steer_bank_we <= '0;
    end else begin
      for (int g = 0; g < STEER_BANKS; g++) begin
        steer_bank_we[g] <= steer_centre_we & (steer_centre_index[9:8] == 2'(g));
      end
    end
  end

  // Banks 0 and 2 of every lane's copy stand in the west SRAM group, banks 1
  // and 3 in the east one (floorplan); each group has its own register copy.
  for (genvar s = 0; s < SRAM_GROUPS; s++) begin : g_steer_group

    logic         clk_group;
    logic         group_enable;
    logic [7:0]   group_address;
    logic [127:0] group_data;

    assign group_enable = ~rst_clk_n | (steer_centre_we & (steer_centre_index[8] == 1'(s)));

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .clk_gated (clk_group)
    );

    // beside the group, address and word
    always_ff @(posedge clk_group) begin : steer_group_word
      group_address <= steer_centre_index[7:0];
      group_data    <= steer_centre_data;
    end

    // banks of the group
    for (genvar g = s; g < STEER_BANKS; g += SRAM_GROUPS) begin : g_bank
      assign steer_bank_address[8*g +: 8]   = group_address;
      assign steer_bank_wdata[128*g +: 128] = group_data;
    end

  end

  // ===========================================================================
  // Spine pipeline clock gate
  // ===========================================================================

  // The sequencer holds issue_busy from the first slot to the last sample,
  // which covers the slot pipeline and the broadcast.
  assign spine_enable = ~rst_clk_n | issue_busy;

  csu_clock_gate u_spine_gate (
    .clk       (clk),
    .enable    (spine_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_spine)
  );

  // ===========================================================================
  // Slot pipeline (edges 3 to 7)
  // ===========================================================================

  // strobes
  always_ff @(posedge clk_spine) begin : slot_strobes
    if (!rst_clk_n) begin
      for (int e = 3; e <= 7; e++) begin
        pipe_valid[e] <= 1'b0;
        pipe_first[e] <= 1'b0;
        pipe_last[e]  <= 1'b0;
      end
    end else begin
      pipe_valid[3] <= issue_valid;
      pipe_first[3] <= issue_valid & (issue_slot == '0);
      pipe_last[3]  <= issue_valid & (issue_slot == SLOT_BITS'(SLOTS - 1));
      for (int e = 4; e <= 7; e++) begin
        pipe_valid[e] <= pipe_valid[e-1];
        pipe_first[e] <= pipe_first[e-1];
        pipe_last[e]  <= pipe_last[e-1];
      end
    end
  end

  // range group and slot for the steering read
  always_ff @(posedge clk_spine) begin : slot_fields
    pipe_group[3] <= issue_bin[6:4];
    pipe_slot[3]  <= issue_slot;
    for (int e = 4; e <= 7; e++) begin
      pipe_group[e] <= pipe_group[e-1];
      pipe_slot[e]  <= pipe_slot[e-1];
    end
  end

  // ===========================================================================
  // Broadcast registers
  // ===========================================================================

  // spine centre (edge 8)
  always_ff @(posedge clk_spine) begin : broadcast_centre
    bc_centre_x     <= lane_x;
    bc_centre_valid <= pipe_valid[7];
    bc_centre_first <= pipe_first[7];
    bc_centre_last  <= pipe_last[7];
  end

  // Each quarter point and each tile has its own register copy, placed beside
  // what it drives. Synthesis keeps the copies.
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter

    // quarter point (edge 9)
    always_ff @(posedge clk_spine) begin : broadcast_quarter
      bc_quarter_x[q]     <= bc_centre_x;
      bc_quarter_valid[q] <= bc_centre_valid;
      bc_quarter_first[q] <= bc_centre_first;
      bc_quarter_last[q]  <= bc_centre_last;
    end

  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel

    // beside the tile (edge 10); bank k/4 of each lane copy holds channel k
    always_ff @(posedge clk_spine) begin : broadcast_tile
      bc_tile_x[k]     <= bc_quarter_x[k / QUARTER_W];
      bc_tile_valid[k] <= bc_quarter_valid[k / QUARTER_W];
      bc_tile_first[k] <= bc_quarter_first[k / QUARTER_W];
      bc_tile_last[k]  <= bc_quarter_last[k / QUARTER_W];
      for (int l = 0; l < LANES; l++) begin
        bc_tile_a[k][32*l +: 32] <= steer_bank_data[l][32*k +: 32];
      end
    end

  end

  // ===========================================================================
  // Tile reset pipeline
  // ===========================================================================

  // spine centre
  always_ff @(posedge clk) begin : reset_centre
    rst_centre_n <= rst_clk_n;
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_reset_quarter

    // quarter point
    always_ff @(posedge clk) begin : reset_quarter
      rst_quarter_n[q] <= rst_centre_n;
    end

  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_reset_tile

    // beside the tile
    always_ff @(posedge clk) begin : reset_tile
      rst_tile_n[k] <= rst_quarter_n[k / QUARTER_W];
    end

    // The output registers take a copy of the same depth, placed in their
    // strip, so that each tile and its output register enter and leave reset
    // at the same edge.
    always_ff @(posedge clk) begin : reset_output
      rst_output_n[k] <= rst_quarter_n[k / QUARTER_W];
    end

  end

  // ===========================================================================
  // Gain pipeline
  // ===========================================================================
  assign gain_enable = ~rst_clk_n | (|gain_we) | (|gain_spine_we) | (|gain_tile_we);

  csu_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_gain)
  );

  // spine stage
  always_ff @(posedge clk_gain) begin : gain_spine
    if (!rst_clk_n) begin
      gain_spine_we <= '0;
    end else begin
      gain_spine_we <= gain_we;
    end
    gain_spine_data <= gain_data;
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_gain_tile

    // beside the tile
    always_ff @(posedge clk_gain) begin : gain_tile
      if (!rst_clk_n) begin
        gain_tile_we[k] <= 1'b0;
      end else begin
        gain_tile_we[k] <= gain_spine_we[k];
      end
      gain_tile_data[k] <= gain_spine_data;
    end

  end

  // ===========================================================================
  // Channel tiles
  // ===========================================================================

  // Chain k runs through tile k's two chains in turn.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_scan
    assign tile_scan_in[k] = {tile_scan_out[k][0], scan_in[k]};
    assign scan_out[k]     = tile_scan_out[k][TILE_CHAINS-1];
  end

  csu_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (rst_tile_n[0]),
    .x_data    (bc_tile_x[0]),
    .a_data    (bc_tile_a[0]),
    .mac_valid (bc_tile_valid[0]),
    .mac_first (bc_tile_first[0]),
    .mac_last  (bc_tile_last[0]),
    .gain_we   (gain_tile_we[0]),
    .gain_data (gain_tile_data[0]),
    .ch_data   (tile_data[0]),
    .ch_valid  (tile_valid[0]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0])
  );

  csu_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (rst_tile_n[1]),
    .x_data    (bc_tile_x[1]),
    .a_data    (bc_tile_a[1]),
    .mac_valid (bc_tile_valid[1]),
    .mac_first (bc_tile_first[1]),
    .mac_last  (bc_tile_last[1]),
    .gain_we   (gain_tile_we[1]),
    .gain_data (gain_tile_data[1]),
    .ch_data   (tile_data[1]),
    .ch_valid  (tile_valid[1]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1])
  );

  csu_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (rst_tile_n[2]),
    .x_data    (bc_tile_x[2]),
    .a_data    (bc_tile_a[2]),
    .mac_valid (bc_tile_valid[2]),
    .mac_first (bc_tile_first[2]),
    .mac_last  (bc_tile_last[2]),
    .gain_we   (gain_tile_we[2]),
    .gain_data (gain_tile_data[2]),
    .ch_data   (tile_data[2]),
    .ch_valid  (tile_valid[2]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2])
  );

  csu_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (rst_tile_n[3]),
    .x_data    (bc_tile_x[3]),
    .a_data    (bc_tile_a[3]),
    .mac_valid (bc_tile_valid[3]),
    .mac_first (bc_tile_first[3]),
    .mac_last  (bc_tile_last[3]),
    .gain_we   (gain_tile_we[3]),
    .gain_data (gain_tile_data[3]),
    .ch_data   (tile_data[3]),
    .ch_valid  (tile_valid[3]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3])
  );

  csu_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (rst_tile_n[4]),
    .x_data    (bc_tile_x[4]),
    .a_data    (bc_tile_a[4]),
    .mac_valid (bc_tile_valid[4]),
    .mac_first (bc_tile_first[4]),
    .mac_last  (bc_tile_last[4]),
    .gain_we   (gain_tile_we[4]),
    .gain_data (gain_tile_data[4]),
    .ch_data   (tile_data[4]),
    .ch_valid  (tile_valid[4]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4])
  );

  csu_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (rst_tile_n[5]),
    .x_data    (bc_tile_x[5]),
    .a_data    (bc_tile_a[5]),
    .mac_valid (bc_tile_valid[5]),
    .mac_first (bc_tile_first[5]),
    .mac_last  (bc_tile_last[5]),
    .gain_we   (gain_tile_we[5]),
    .gain_data (gain_tile_data[5]),
    .ch_data   (tile_data[5]),
    .ch_valid  (tile_valid[5]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5])
  );

  csu_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (rst_tile_n[6]),
    .x_data    (bc_tile_x[6]),
    .a_data    (bc_tile_a[6]),
    .mac_valid (bc_tile_valid[6]),
    .mac_first (bc_tile_first[6]),
    .mac_last  (bc_tile_last[6]),
    .gain_we   (gain_tile_we[6]),
    .gain_data (gain_tile_data[6]),
    .ch_data   (tile_data[6]),
    .ch_valid  (tile_valid[6]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6])
  );

  csu_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (rst_tile_n[7]),
    .x_data    (bc_tile_x[7]),
    .a_data    (bc_tile_a[7]),
    .mac_valid (bc_tile_valid[7]),
    .mac_first (bc_tile_first[7]),
    .mac_last  (bc_tile_last[7]),
    .gain_we   (gain_tile_we[7]),
    .gain_data (gain_tile_data[7]),
    .ch_data   (tile_data[7]),
    .ch_valid  (tile_valid[7]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7])
  );

  csu_tile u_tile_8 (
    .clk       (clk),
    .rst_n     (rst_tile_n[8]),
    .x_data    (bc_tile_x[8]),
    .a_data    (bc_tile_a[8]),
    .mac_valid (bc_tile_valid[8]),
    .mac_first (bc_tile_first[8]),
    .mac_last  (bc_tile_last[8]),
    .gain_we   (gain_tile_we[8]),
    .gain_data (gain_tile_data[8]),
    .ch_data   (tile_data[8]),
    .ch_valid  (tile_valid[8]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[8]),
    .scan_out  (tile_scan_out[8])
  );

  csu_tile u_tile_9 (
    .clk       (clk),
    .rst_n     (rst_tile_n[9]),
    .x_data    (bc_tile_x[9]),
    .a_data    (bc_tile_a[9]),
    .mac_valid (bc_tile_valid[9]),
    .mac_first (bc_tile_first[9]),
    .mac_last  (bc_tile_last[9]),
    .gain_we   (gain_tile_we[9]),
    .gain_data (gain_tile_data[9]),
    .ch_data   (tile_data[9]),
    .ch_valid  (tile_valid[9]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[9]),
    .scan_out  (tile_scan_out[9])
  );

  csu_tile u_tile_10 (
    .clk       (clk),
    .rst_n     (rst_tile_n[10]),
    .x_data    (bc_tile_x[10]),
    .a_data    (bc_tile_a[10]),
    .mac_valid (bc_tile_valid[10]),
    .mac_first (bc_tile_first[10]),
    .mac_last  (bc_tile_last[10]),
    .gain_we   (gain_tile_we[10]),
    .gain_data (gain_tile_data[10]),
    .ch_data   (tile_data[10]),
    .ch_valid  (tile_valid[10]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[10]),
    .scan_out  (tile_scan_out[10])
  );

  csu_tile u_tile_11 (
    .clk       (clk),
    .rst_n     (rst_tile_n[11]),
    .x_data    (bc_tile_x[11]),
    .a_data    (bc_tile_a[11]),
    .mac_valid (bc_tile_valid[11]),
    .mac_first (bc_tile_first[11]),
    .mac_last  (bc_tile_last[11]),
    .gain_we   (gain_tile_we[11]),
    .gain_data (gain_tile_data[11]),
    .ch_data   (tile_data[11]),
    .ch_valid  (tile_valid[11]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[11]),
    .scan_out  (tile_scan_out[11])
  );

  csu_tile u_tile_12 (
    .clk       (clk),
    .rst_n     (rst_tile_n[12]),
    .x_data    (bc_tile_x[12]),
    .a_data    (bc_tile_a[12]),
    .mac_valid (bc_tile_valid[12]),
    .mac_first (bc_tile_first[12]),
    .mac_last  (bc_tile_last[12]),
    .gain_we   (gain_tile_we[12]),
    .gain_data (gain_tile_data[12]),
    .ch_data   (tile_data[12]),
    .ch_valid  (tile_valid[12]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[12]),
    .scan_out  (tile_scan_out[12])
  );

  csu_tile u_tile_13 (
    .clk       (clk),
    .rst_n     (rst_tile_n[13]),
    .x_data    (bc_tile_x[13]),
    .a_data    (bc_tile_a[13]),
    .mac_valid (bc_tile_valid[13]),
    .mac_first (bc_tile_first[13]),
    .mac_last  (bc_tile_last[13]),
    .gain_we   (gain_tile_we[13]),
    .gain_data (gain_tile_data[13]),
    .ch_data   (tile_data[13]),
    .ch_valid  (tile_valid[13]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[13]),
    .scan_out  (tile_scan_out[13])
  );

  csu_tile u_tile_14 (
    .clk       (clk),
    .rst_n     (rst_tile_n[14]),
    .x_data    (bc_tile_x[14]),
    .a_data    (bc_tile_a[14]),
    .mac_valid (bc_tile_valid[14]),
    .mac_first (bc_tile_first[14]),
    .mac_last  (bc_tile_last[14]),
    .gain_we   (gain_tile_we[14]),
    .gain_data (gain_tile_data[14]),
    .ch_data   (tile_data[14]),
    .ch_valid  (tile_valid[14]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[14]),
    .scan_out  (tile_scan_out[14])
  );

  csu_tile u_tile_15 (
    .clk       (clk),
    .rst_n     (rst_tile_n[15]),
    .x_data    (bc_tile_x[15]),
    .a_data    (bc_tile_a[15]),
    .mac_valid (bc_tile_valid[15]),
    .mac_first (bc_tile_first[15]),
    .mac_last  (bc_tile_last[15]),
    .gain_we   (gain_tile_we[15]),
    .gain_data (gain_tile_data[15]),
    .ch_data   (tile_data[15]),
    .ch_valid  (tile_valid[15]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[15]),
    .scan_out  (tile_scan_out[15])
  );

  // ===========================================================================
  // Block output registers (edge 35)
  // ===========================================================================
  for (genvar k = 0; k < CHANNELS; k++) begin : g_output

    // sample and valid; the sample holds between valids
    always_ff @(posedge clk) begin : output_register
      if (!rst_output_n[k]) begin
        out_valid[k] <= 1'b0;
        out_data[k]  <= '0;
      end else begin
        out_valid[k] <= tile_valid[k];
        if (tile_valid[k]) begin
          out_data[k] <= tile_data[k];
        end
      end
    end

    assign ch_data[32*k +: 32] = out_data[k];
    assign ch_valid[k]         = out_valid[k];

  end

endmodule
