// =============================================================================
// csu_tile_gain.sv : time-shared complex gain, round and saturate
// =============================================================================
module csu_tile_gain #(
  parameter int SUBTRACT_COPIES = 4                      // copies of the subtract strobe
) (
  // clock
  input  logic                       clk_gain,           // gated clock, open while a sample is in the stage
  // operands
  input  logic [39:0]                operand_y,          // bin sum of the issue, I or Q
  input  logic [15:0]                operand_gain_low,   // gain of the issue, low half's copy
  input  logic [15:0]                operand_gain_high,  // gain of the issue, high half's copy
  input  logic [5:0]                 gain_shift,         // right shift n, 0 to 63
  // issue control
  input  logic [SUBTRACT_COPIES-1:0] subtract,           // form the I sum, yI*gI - yQ*gQ
  input  logic                       keep_i,             // store the rounded I result
  // result
  output logic [15:0]                sample_i,           // rounded and saturated I
  output logic [15:0]                sample_q            // rounded and saturated Q
);

  // ===========================================================================
  // Widths
  // ===========================================================================
  localparam int ACC_W     = 40;
  localparam int GAIN_W    = 16;
  localparam int SAMPLE_W  = 16;
  localparam int LOW_W     = ACC_W / 2;
  localparam int HIGH_W    = ACC_W - LOW_W;
  localparam int PART_W    = HIGH_W + GAIN_W;
  localparam int PRODUCT_W = ACC_W + GAIN_W;
  localparam int SUM_W     = PRODUCT_W + 2;
  localparam int MAX_SHIFT = SUM_W - 1;
  localparam int INVERT_W  = (SUM_W + SUBTRACT_COPIES - 1) / SUBTRACT_COPIES;

  // ===========================================================================
  // Multiplier, stage 1: two 20 x 16 halves
  // ===========================================================================
  logic signed [GAIN_W-1:0] gain_low;
  logic signed [GAIN_W-1:0] gain_high;
  logic signed [LOW_W:0]    operand_low;
  logic signed [HIGH_W-1:0] operand_high;
  logic        [PART_W-1:0] gain_part_low;
  logic        [PART_W-1:0] gain_part_high;

  assign gain_low     = operand_gain_low;
  assign gain_high    = operand_gain_high;
  assign operand_low  = {1'b0, operand_y[LOW_W-1:0]};
  assign operand_high = operand_y[ACC_W-1:LOW_W];

  // The unsigned low half times a 16-bit gain fits 36 signed bits.
  always_ff @(posedge clk_gain) begin : part_register
    gain_part_low  <= operand_low * gain_low;
    gain_part_high <= operand_high * gain_high;
  end

  // ===========================================================================
  // Multiplier, stage 2: product
  // ===========================================================================
  logic [PRODUCT_W-1:0] gain_product;
  logic [PRODUCT_W-1:0] gain_product_prev;

  // full product and the one before it
  always_ff @(posedge clk_gain) begin : product_register
    gain_product      <= {gain_part_high, LOW_W'(0)} + PRODUCT_W'($signed(gain_part_low));
    gain_product_prev <= gain_product;
  end

  // ===========================================================================
  // I and Q sums with the rounding constant
  // ===========================================================================
  logic [5:0]       shift_clamped;
  logic [SUM_W-1:0] round_bit;
  logic [SUM_W-1:0] term_prev;
  logic [SUM_W-1:0] term_product;
  logic [SUM_W-1:0] term_new;
  logic [SUM_W-1:0] gain_sum;

  // Any shift from 57 up gives zero, as 57 does, because |v| < 2^56.
  assign shift_clamped = (gain_shift > 6'(MAX_SHIFT)) ? 6'(MAX_SHIFT) : gain_shift;
  assign round_bit     = (shift_clamped == 6'd0) ? '0 : (SUM_W'(1) << (shift_clamped - 6'd1));
  assign term_prev     = SUM_W'($signed(gain_product_prev));
  assign term_product  = SUM_W'($signed(gain_product));

  // new term, inverted for the subtraction, one copy per group of bits
  always_comb begin : term_invert
    for (int bit_index = 0; bit_index < SUM_W; bit_index++) begin
      term_new[bit_index] = term_product[bit_index] ^ subtract[bit_index / INVERT_W];
    end
  end

  // v + 2^(n-1), subtraction by inverse and carry in
  always_ff @(posedge clk_gain) begin : sum_register
    gain_sum <= term_prev + term_new + round_bit + SUM_W'(subtract[0]);
  end

  // ===========================================================================
  // Shift and saturate
  // ===========================================================================
  logic [6:0]          overflow_from;
  logic [SUM_W-1:0]    overflow_mask;
  logic [SAMPLE_W-1:0] shifted;
  logic                sum_negative;
  logic                masked_ones;
  logic                masked_zeros;
  logic                overflow_high;
  logic                overflow_low;
  logic [SAMPLE_W-1:0] saturated;
  logic [SAMPLE_W-1:0] gain_sat;

  assign overflow_from = 7'(shift_clamped) + 7'(SAMPLE_W - 1);

  // sum bits that must equal the sign
  always_comb begin : mask_decode
    for (int bit_index = 0; bit_index < SUM_W; bit_index++) begin
      overflow_mask[bit_index] = (7'(bit_index) >= overflow_from);
    end
  end

  // A non-empty mask holds the sign bit, so the masked bits equal the sign
  // exactly when they are all ones or all zeros. Both reductions start at the
  // sum register, without the sign's fan-out in front of them.
  assign sum_negative  = gain_sum[SUM_W-1];
  assign shifted       = SAMPLE_W'($signed(gain_sum) >>> shift_clamped);
  assign masked_ones   = &(gain_sum | ~overflow_mask);
  assign masked_zeros  = ~|(gain_sum & overflow_mask);
  assign overflow_high = ~sum_negative & ~masked_zeros;
  assign overflow_low  = sum_negative & ~masked_ones;

  // saturation value or shifted sum
  always_comb begin : saturate
    if (overflow_high) begin
      saturated = {1'b0, {(SAMPLE_W-1){1'b1}}};
    end else if (overflow_low) begin
      saturated = {1'b1, {(SAMPLE_W-1){1'b0}}};
    end else begin
      saturated = shifted;
    end
  end

  // rounded result, I then Q
  always_ff @(posedge clk_gain) begin : saturate_register
    gain_sat <= saturated;
  end

  // I result until the Q result is ready
  always_ff @(posedge clk_gain) begin : keep_register
    if (keep_i) begin
      sample_i <= gain_sat;
    end
  end

  assign sample_q = gain_sat;

endmodule
