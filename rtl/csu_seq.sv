// =============================================================================
// csu_seq.sv : arm state, trigger acceptance and slot issue
// =============================================================================
module csu_seq
  import csu_pkg::*;
(
  // clock, reset, test
  input  logic                     clk,           // compute clock
  input  logic                     rst_n,         // synchronous reset, active low
  input  logic                     scan_en,       // clock gate test enable
  // trigger
  input  logic                     trig_in,       // trigger, captured and retimed
  // parser handshake
  input  logic                     cfg_req,       // configuration packet waits or applies
  output logic                     cfg_grant,     // configuration granted
  input  logic                     arm_we,        // arm, while granted
  input  logic [15:0]              arm_count,     // pulse count, 0 for no limit
  input  logic                     arm_clear,     // clear-state for the next window
  // issue
  output logic                     issue_valid,   // slot issued in this cycle
  output logic [6:0]               issue_bin,     // range bin
  output logic [$clog2(SLOTS)-1:0] issue_slot,    // slot within the bin
  output logic                     issue_clear,   // window reads states as zero
  output logic                     issue_busy     // window issues or drains
);

  localparam int SLOT_WIDTH = $clog2(SLOTS);

  // The last slot of a window issues at edge 2 + WINDOW - 1. The sample of the
  // last bin sets ch_valid at edge TRIGGER_LATENCY + WINDOW - SLOTS and clears
  // it one edge later. The drain state starts at edge 2 + WINDOW and lasts DRAIN
  // cycles, so 2 + WINDOW + DRAIN = TRIGGER_LATENCY + WINDOW - SLOTS + 1 and
  // DRAIN = TRIGGER_LATENCY - SLOTS - 1 = 35 - 11 - 1 = 23. issue_busy thus
  // covers every cycle in which a sample of the window is on ch_valid.
  localparam int DRAIN       = TRIGGER_LATENCY - SLOTS - 1;
  localparam int DRAIN_WIDTH = $clog2(DRAIN);

  // Busy and valid are state bits, so both outputs leave from flops.
  typedef enum logic [1:0] {
    ST_IDLE  = 2'b00,   // no window, samples all out
    ST_DRAIN = 2'b01,   // last window's samples in the pipeline
    ST_ISSUE = 2'b11    // one slot per cycle
  } seq_state_t;

  seq_state_t              state;
  seq_state_t              state_next;

  logic                    armed;
  logic [15:0]             remaining;
  logic                    clear_pending;
  logic                    grant;
  logic                    grant_set;
  logic                    take;
  logic                    last_slot;
  logic                    last_pulse;
  logic [6:0]              bin;
  logic [SLOT_WIDTH-1:0]   slot;
  logic [DRAIN_WIDTH-1:0]  drain_count;
  logic                    clear_window;
  logic                    count_enable;
  logic                    count_clk;
  logic                    arm_enable;
  logic                    arm_clk;

  // ===========================================================================
  // Control
  // ===========================================================================

  assign last_slot  = (state == ST_ISSUE) & (bin == 7'(BINS - 1)) & (slot == SLOT_WIDTH'(SLOTS - 1));
  assign last_pulse = (remaining == 16'd1);

  // A trigger taken in the last slot starts the next window on the following
  // edge, so triggers exactly one window apart run back to back. cfg_req
  // blocks triggers, which also keeps take and grant_set apart.
  assign take      = trig_in & armed & ~cfg_req & ((state != ST_ISSUE) | last_slot);
  assign grant_set = cfg_req & ~grant & (state == ST_IDLE);

  // next state
  always_comb begin : seq_next
    state_next = state;
    case (state)
      ST_IDLE: begin
        if (take) begin
          state_next = ST_ISSUE;
        end
      end
      ST_ISSUE: begin
        if (last_slot && !take) begin
          state_next = ST_DRAIN;
        end
      end
      ST_DRAIN: begin
        if (take) begin
          state_next = ST_ISSUE;
        end else if (drain_count == '0) begin
          state_next = ST_IDLE;
        end
      end
      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  // state register
  always_ff @(posedge clk) begin : seq_state
    if (!rst_n) begin
      state <= ST_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // configuration grant
  always_ff @(posedge clk) begin : grant_register
    if (!rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= cfg_req & (grant | grant_set);
    end
  end

  // armed flag
  always_ff @(posedge clk) begin : armed_register
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm_we) begin
      armed <= 1'b1;
    end else if (grant_set) begin
      armed <= 1'b0;
    end else if (take && last_pulse) begin
      armed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Arm register
  // ---------------------------------------------------------------------------

  assign arm_enable = arm_we | take | ~rst_n;

  csu_clock_gate u_arm_gate (
    .clk       (clk),
    .enable    (arm_enable),
    .scan_en   (scan_en),
    .clk_gated (arm_clk)
  );

  // A count of zero never reaches one, so it takes triggers without limit.
  always_ff @(posedge arm_clk) begin : arm_register
    if (!rst_n) begin
      remaining     <= 16'd0;
      clear_pending <= 1'b0;
    end else if (arm_we) begin
      remaining     <= arm_count;
      clear_pending <= arm_clear;
    end else if (take) begin
      clear_pending <= 1'b0;
      if (remaining != 16'd0) begin
        remaining <= remaining - 16'd1;
      end
    end
  end

  // ===========================================================================
  // Issue counters
  // ===========================================================================

  assign count_enable = take | (state != ST_IDLE) | ~rst_n;

  csu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .clk_gated (count_clk)
  );

  // bin, slot and clear flag of the window
  always_ff @(posedge count_clk) begin : issue_counters
    if (!rst_n) begin
      bin          <= 7'd0;
      slot         <= '0;
      clear_window <= 1'b0;
    end else if (take) begin
      bin          <= 7'd0;
      slot         <= '0;
      clear_window <= clear_pending;
    end else if (state == ST_ISSUE) begin
      if (slot == SLOT_WIDTH'(SLOTS - 1)) begin
        slot <= '0;
        bin  <= bin + 7'd1;
      end else begin
        slot <= slot + SLOT_WIDTH'(1);
      end
      if (last_slot) begin
        clear_window <= 1'b0;
      end
    end
  end

  // drain cycles after the last slot
  always_ff @(posedge count_clk) begin : drain_counter
    if (!rst_n) begin
      drain_count <= '0;
    end else if (state == ST_ISSUE) begin
      drain_count <= DRAIN_WIDTH'(DRAIN - 1);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - DRAIN_WIDTH'(1);
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign cfg_grant   = grant;
  assign issue_valid = state[1];
  assign issue_busy  = state[0];
  assign issue_bin   = bin;
  assign issue_slot  = slot;
  assign issue_clear = clear_window;

endmodule
