// =============================================================================
// csu_lane.sv : noise generator, AR(1) update and state banks
// =============================================================================
module csu_lane
  import csu_pkg::*;
#(
  parameter int LANE = 0
) (
  // clock, reset, test
  input  logic                     clk,          // compute clock
  input  logic                     rst_n,        // synchronous reset
  input  logic                     scan_en,      // clock-gate test enable
  // sequencer registers (edge 2)
  input  logic                     issue_valid,  // a slot starts
  input  logic [6:0]               issue_bin,    // range bin
  input  logic [$clog2(SLOTS)-1:0] issue_slot,   // slot within the bin
  input  logic                     issue_clear,  // read every state as zero
  // seed from the parser
  input  logic                     seed_we,      // load the generator state
  input  logic [63:0]              seed_data,    // seed, zero gives the default
  // pole table read port
  output logic [4:0]               pole_angle,   // angle of the slot at edge 3
  input  logic [23:0]              pole,         // c_I at 23:12, c_Q at 11:0
  // updated state
  output logic [31:0]              x_out         // x' from edge 7, I at 31:16
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int          SLOT_BITS     = $clog2(SLOTS);
  localparam int          STATE_BANKS   = 4;
  localparam logic [7:0]  WORDS_PER_BIN = 8'((SLOTS + 1) / 2);
  localparam logic [5:0]  ANGLE_END     = 6'(ANGLES);
  localparam logic [63:0] SEED_DEFAULT  = SEED_BASE + 64'(LANE);

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // Consecutive bins go to different banks. With an odd number of slots
  // the parity of a bin's read cycles flips from bin to bin, so one bank
  // for consecutive bins would meet the last bin's write-backs; a bank is
  // used again only every four bins (44 cycles).
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] bank_of(input logic [6:0] bin);
    return bin[1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Slots 2w and 2w+1 of a bin share word w; the last slot of an odd
  // count has a word of its own, whose upper half stays zero.
  function automatic logic [7:0] word_of(input logic [6:0] bin, input logic [SLOT_BITS-1:0] slot);
    return 8'(bin >> 2) * WORDS_PER_BIN + 8'(slot >> 1);
  endfunction

  // angle of a slot, lanes interleaved
  function automatic logic [5:0] angle_of(input logic [SLOT_BITS-1:0] slot);
    return 6'(LANES) * 6'(slot) + 6'(LANE);
  endfunction

  // the slot that ends a word: odd, or the last of an odd count
  function automatic logic closes_word(input logic [SLOT_BITS-1:0] slot);
    return slot[0] | (slot == SLOT_BITS'(SLOTS - 1));
  endfunction

  // angles past the last are empty slots
  function automatic logic empty_of(input logic [SLOT_BITS-1:0] slot);
    return angle_of(slot) >= ANGLE_END;
  endfunction

  // one xorshift64 step, shifts 13, 7, 17
  function automatic logic [63:0] xorshift(input logic [63:0] s);
    logic [63:0] t;
    t = s ^ (s << 13);
    t = t ^ (t >> 7);
    t = t ^ (t << 17);
    return t;
  endfunction

  // sum of four 12-bit uniforms, centred
  function automatic logic signed [13:0] uniform_sum(input logic [47:0] d);
    logic [13:0] sum;
    sum = 14'(d[11:0]) + 14'(d[23:12]) + 14'(d[35:24]) + 14'(d[47:36]);
    return $signed(sum - 14'(NOISE_MEAN));
  endfunction

  // saturate to 16 bits
  function automatic logic [15:0] sat16(input logic signed [18:0] v);
    if (v > 19'sd32767) begin
      return 16'h7FFF;
    end else if (v < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return v[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                        clk_lane;
  logic                        lane_enable;
  logic                        pipe_busy;

  // slot pipeline
  logic                        valid_e3;
  logic                        valid_e4;
  logic                        valid_e5;
  logic                        valid_e6;
  logic                        valid_e7;
  logic [SLOT_BITS-1:0]        slot_e3;
  logic [SLOT_BITS-1:0]        slot_e4;
  logic [SLOT_BITS-1:0]        slot_e5;
  logic [SLOT_BITS-1:0]        slot_e6;
  logic [SLOT_BITS-1:0]        slot_e7;
  logic [6:0]                  bin_e3;
  logic [6:0]                  bin_e4;
  logic [6:0]                  bin_e5;
  logic [6:0]                  bin_e6;
  logic [6:0]                  bin_e7;
  logic                        clear_e3;

  // noise
  logic [63:0]                 state;
  logic [63:0]                 draw_first;
  logic [63:0]                 draw_second;
  logic [47:0]                 draw_first_e3;
  logic                        step;
  logic signed [13:0]          noise_i_e4;
  logic signed [13:0]          noise_q_e4;
  logic signed [13:0]          noise_i_e5;
  logic signed [13:0]          noise_q_e5;

  // state read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]                  angle_e3;      // bit 5 marks an empty slot only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]                 bank_rdata [STATE_BANKS];
  logic [63:0]                 read_word;
  logic [31:0]                 x_e4;
  logic [31:0]                 x_cross_e4;
  logic [31:0]                 x_upper_e4;
  logic [23:0]                 pole_e4;
  logic [23:0]                 pole_cross_e4;

  // AR(1) update
  logic signed [5:0]           pole_i_high;
  logic signed [5:0]           pole_q_high;
  logic signed [6:0]           pole_i_low;
  logic signed [6:0]           pole_q_low;
  logic signed [5:0]           pole_i_high_cross;
  logic signed [5:0]           pole_q_high_cross;
  logic signed [6:0]           pole_i_low_cross;
  logic signed [6:0]           pole_q_low_cross;
  logic signed [21:0]          part_ii_high_e5;
  logic signed [21:0]          part_ii_low_e5;
  logic signed [21:0]          part_qq_high_e5;
  logic signed [21:0]          part_qq_low_e5;
  logic signed [21:0]          part_iq_high_e5;
  logic signed [21:0]          part_iq_low_e5;
  logic signed [21:0]          part_qi_high_e5;
  logic signed [21:0]          part_qi_low_e5;
  logic signed [28:0]          term_ii;
  logic signed [28:0]          term_qq;
  logic signed [28:0]          term_iq;
  logic signed [28:0]          term_qi;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [28:0]          sum_i_e6;      // bits 9:0 fall to the rounding shift
  logic signed [28:0]          sum_q_e6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [13:0]          noise_i_e6;
  logic signed [13:0]          noise_q_e6;
  logic signed [18:0]          round_i;
  logic signed [18:0]          round_q;
  logic [31:0]                 x_e7;
  logic [31:0]                 x_previous;

  // state banks
  logic [7:0]                  read_address;
  logic                        read_select  [STATE_BANKS];
  logic                        write_select [STATE_BANKS];
  logic                        bank_enable  [STATE_BANKS];
  logic                        clk_bank     [STATE_BANKS];
  logic                        wb_we        [STATE_BANKS];
  logic                        wb_pending;

  // ---------------------------------------------------------------------------
  // Lane clock gate
  // ---------------------------------------------------------------------------
  assign pipe_busy   = valid_e3 | valid_e4 | valid_e5 | valid_e6 | valid_e7 | wb_pending;
  assign lane_enable = ~rst_n | seed_we | issue_valid | pipe_busy;

  csu_clock_gate u_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_lane)
  );

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  // valid flags
  always_ff @(posedge clk_lane) begin : slot_valid
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
      valid_e7 <= 1'b0;
    end else begin
      valid_e3 <= issue_valid;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
      valid_e7 <= valid_e6;
    end
  end

  // slot, bin and clear flag
  always_ff @(posedge clk_lane) begin : slot_fields
    slot_e3  <= issue_slot;
    slot_e4  <= slot_e3;
    slot_e5  <= slot_e4;
    slot_e6  <= slot_e5;
    slot_e7  <= slot_e6;
    bin_e3   <= issue_bin;
    bin_e4   <= bin_e3;
    bin_e5   <= bin_e4;
    bin_e6   <= bin_e5;
    bin_e7   <= bin_e6;
    clear_e3 <= issue_clear;
  end

  // ---------------------------------------------------------------------------
  // Noise generator
  // ---------------------------------------------------------------------------
  assign draw_first  = xorshift(state);
  assign draw_second = xorshift(draw_first);
  assign step        = issue_valid & ~empty_of(issue_slot);

  // generator state, two steps per patch
  // The parser already replaces a zero seed; it is replaced here as well
  // because xorshift64 never leaves zero.
  always_ff @(posedge clk_lane) begin : generator
    if (!rst_n) begin
      state <= SEED_DEFAULT;
    end else if (seed_we) begin
      state <= (seed_data == '0) ? SEED_DEFAULT : seed_data;
    end else if (step) begin
      state <= draw_second;
    end
  end

  // first draw, for the I noise
  always_ff @(posedge clk_lane) begin : first_draw
    if (step) begin
      draw_first_e3 <= draw_first[47:0];
    end
  end

  // noise sums; the state holds the second draw
  always_ff @(posedge clk_lane) begin : noise_sum
    noise_i_e4 <= uniform_sum(draw_first_e3);
    noise_q_e4 <= uniform_sum(state[47:0]);
    noise_i_e5 <= noise_i_e4;
    noise_q_e5 <= noise_q_e4;
  end

  // ---------------------------------------------------------------------------
  // State read (edges 3 and 4)
  // ---------------------------------------------------------------------------
  assign angle_e3   = angle_of(slot_e3);
  assign pole_angle = angle_e3[4:0];
  assign read_word  = bank_rdata[bank_of(bin_e3)];

  // state read register
  // An even slot reads the word of its pair; the odd slot takes the upper
  // half one cycle later. x_cross_e4 is a copy for the cross products, so
  // that each state bit drives two multipliers, not four.
  always_ff @(posedge clk_lane) begin : state_read
    if (valid_e3 && !slot_e3[0]) begin
      x_e4       <= clear_e3 ? '0 : read_word[31:0];
      x_cross_e4 <= clear_e3 ? '0 : read_word[31:0];
      x_upper_e4 <= clear_e3 ? '0 : read_word[63:32];
    end else begin
      x_e4       <= x_upper_e4;
      x_cross_e4 <= x_upper_e4;
    end
  end

  // pole register
  // pole_cross_e4 is a copy for the cross products, for the same reason as
  // x_cross_e4.
  always_ff @(posedge clk_lane) begin : pole_read
    pole_e4       <= pole;
    pole_cross_e4 <= pole;
  end

  // ---------------------------------------------------------------------------
  // AR(1) update (edges 5 to 7)
  // ---------------------------------------------------------------------------

  // A pole is split into a signed upper part at 11:6 and an unsigned lower
  // part at 5:0, so that c*x = (c_high*x)*64 + c_low*x and each multiplier
  // of edge 5 is only 6 x 16.
  assign pole_i_high = $signed(pole_e4[23:18]);
  assign pole_i_low  = $signed({1'b0, pole_e4[17:12]});
  assign pole_q_high = $signed(pole_e4[11:6]);
  assign pole_q_low  = $signed({1'b0, pole_e4[5:0]});

  assign pole_i_high_cross = $signed(pole_cross_e4[23:18]);
  assign pole_i_low_cross  = $signed({1'b0, pole_cross_e4[17:12]});
  assign pole_q_high_cross = $signed(pole_cross_e4[11:6]);
  assign pole_q_low_cross  = $signed({1'b0, pole_cross_e4[5:0]});

  // partial products (edge 5)
  always_ff @(posedge clk_lane) begin : partial_products
    part_ii_high_e5 <= pole_i_high * $signed(x_e4[31:16]);
    part_ii_low_e5  <= pole_i_low  * $signed(x_e4[31:16]);
    part_qq_high_e5 <= pole_q_high * $signed(x_e4[15:0]);
    part_qq_low_e5  <= pole_q_low  * $signed(x_e4[15:0]);
    part_iq_high_e5 <= pole_i_high_cross * $signed(x_cross_e4[15:0]);
    part_iq_low_e5  <= pole_i_low_cross  * $signed(x_cross_e4[15:0]);
    part_qi_high_e5 <= pole_q_high_cross * $signed(x_cross_e4[31:16]);
    part_qi_low_e5  <= pole_q_low_cross  * $signed(x_cross_e4[31:16]);
  end

  // full products, 29 bits
  assign term_ii = $signed({part_ii_high_e5[21], part_ii_high_e5, 6'd0}) + $signed({{7{part_ii_low_e5[21]}}, part_ii_low_e5});
  assign term_qq = $signed({part_qq_high_e5[21], part_qq_high_e5, 6'd0}) + $signed({{7{part_qq_low_e5[21]}}, part_qq_low_e5});
  assign term_iq = $signed({part_iq_high_e5[21], part_iq_high_e5, 6'd0}) + $signed({{7{part_iq_low_e5[21]}}, part_iq_low_e5});
  assign term_qi = $signed({part_qi_high_e5[21], part_qi_high_e5, 6'd0}) + $signed({{7{part_qi_low_e5[21]}}, part_qi_low_e5});

  // complex sums (edge 6)
  always_ff @(posedge clk_lane) begin : complex_sum
    sum_i_e6 <= term_ii - term_qq;
    sum_q_e6 <= term_iq + term_qi;
  end

  // noise, aligned with the sums
  always_ff @(posedge clk_lane) begin : noise_align
    noise_i_e6 <= noise_i_e5;
    noise_q_e6 <= noise_q_e5;
  end

  // Adding 1024 before the shift by 11 only carries bit 10 into bit 11, and
  // noise added after the shift equals noise added at 2^11 before it.
  assign round_i = {sum_i_e6[28], sum_i_e6[28:11]} + {{5{noise_i_e6[13]}}, noise_i_e6} + {18'd0, sum_i_e6[10]};
  assign round_q = {sum_q_e6[28], sum_q_e6[28:11]} + {{5{noise_q_e6[13]}}, noise_q_e6} + {18'd0, sum_q_e6[10]};

  // round, noise and saturate (edge 7)
  always_ff @(posedge clk_lane) begin : saturate
    if (empty_of(slot_e6)) begin
      x_e7 <= '0;
    end else begin
      x_e7 <= {sat16(round_i), sat16(round_q)};
    end
    x_previous <= x_e7;
  end

  assign x_out = x_e7;

  // ---------------------------------------------------------------------------
  // State banks
  // ---------------------------------------------------------------------------
  assign read_address = word_of(issue_bin, issue_slot);
  assign wb_pending   = wb_we[0] | wb_we[1] | wb_we[2] | wb_we[3];

  for (genvar k = 0; k < STATE_BANKS; k++) begin : g_bank

    logic [7:0]  wb_address;
    logic [63:0] wb_data;

    // Reads of a word come on the even slot, from the sequencer registers. The
    // write-back of a word follows the x' of the slot that closes it and
    // carries its own bank select, so it lands after the reads have moved on
    // to the next bank. An empty slot neither reads nor writes.
    assign read_select[k]  = issue_valid & ~issue_slot[0] & ~empty_of(issue_slot) & (bank_of(issue_bin) == 2'(k));
    assign write_select[k] = valid_e7 & closes_word(slot_e7) & ~empty_of(slot_e7) & (bank_of(bin_e7) == 2'(k));
    assign bank_enable[k]  = ~rst_n | write_select[k];

    csu_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable[k]),
      .scan_en   (scan_en),
      .clk_gated (clk_bank[k])
    );

    // write-back enable
    always_ff @(posedge clk_lane) begin : write_back_enable
      if (!rst_n) begin
        wb_we[k] <= 1'b0;
      end else begin
        wb_we[k] <= write_select[k];
      end
    end

    // write-back word, both halves; a lone last slot writes a zero upper half
    always_ff @(posedge clk_bank[k]) begin : write_back_word
      wb_address <= word_of(bin_e7, slot_e7);
      if (slot_e7[0]) begin
        wb_data <= {x_e7, x_previous};
      end else begin
        wb_data <= {32'd0, x_e7};
      end
    end

    csu_sram_state u_sram (
      .clk   (clk),
      .ce    (read_select[k] | wb_we[k]),
      .we    (wb_we[k]),
      .addr  (wb_we[k] ? wb_address : read_address),
      .wdata (wb_data),
      .rdata (bank_rdata[k])
    );

  end

endmodule
